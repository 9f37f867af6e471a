# Dufourspitze-DPD: dpd_lse

`dpd_lse` is the sub-band least-squares estimator of a transmit predistorter.
It captures 512-sample blocks of the reference stream with the time-aligned
quarter-rate feedback, transforms the feedback and five basis functions of the
reference with one 512-point FFT, keeps 128 in-band bins of each spectrum and
folds weighted Gram and cross products into exact 48-bit sums over up to eight
blocks. Software loads the weight table, starts a run and reads the sums over
AHB-Lite. The block is hardened flat in ASAP7 with eight SRAM macros, at
1228.8 MHz (releases 1.0 and 1.1) and at 1474.56 MHz (releases 2.0 to 2.5,
level `dpd_lse_1475`).

![routed dpd_lse, release 2.5](doc/layout_2.5_small.png)

Release 2.5, run s16: a 170.9 x 123.1 um core (1.388:1) in a 175.2 x
127.4 um die (1.375:1), capture buffer in the south-west corner, FFT delay
lines and the weight table along the south edge, the spectra stack on the
east edge, stream pins on the west edge and AHB-Lite, interrupt and scan
pins on the north edge, as in every release. The outline was met at 1.4:1
for the core, not the die, in release 2.1, and releases 2.2 to 2.5 keep it
so that they drop in for release 2.1. Release 2.5 has release 2.2's cells
and differs from releases 2.2 and 2.4 only in wires and vias of M1 to M3.

## Status: release 2.5

Release 2.5 is release 2.2 with a metal-only fix of the register bridge
that supersedes release 2.4's (specification, Release 2.5; release note,
Release 2.5). Release 2.4 sets `CORE_RESET_SEEN` after every core reset at
any ratio of the clocks, but it holds `CORE_IN_RESET` up for the four
answers of its handshake, far longer after every core reset than release
2.3 (design review, R16). Release 2.5 keeps the level up until the fabric
has taken it from a sample that follows the core reset, as release 2.4
does, and ends it as release 2.3 did, but for core resets longer than
about a clk_fab cycle at clk_fab more than about 9 times slower than
clk_core (a listed miss, Open points). Open defect: release 2.5's handshake
registers have no reset, so a four-state simulation of its final netlist
hangs on the first read of the core window unless it gives them a start
value; `make r25-reset-x-netlist` fails, and no mend that passes the bridge
proof was found (Open points).

* The fix: the bridge takes the core reset's port register, and at the first
  clk_core edge after the port register falls (R1 + 1) the core asks the
  fabric for the answer opposite to the one it sees. The fabric changes its
  answer only at an edge that sets `CORE_RESET_SEEN`, as in release 2.4.
  After a core reset that begins once the handshake of the one before has
  ended, the first change ends the handshake, and the level falls no later
  than the later of R1 + 19 clk_core and R1 + 5 clk_core + 3 clk_fab cycles,
  at the specified clocks at R1 + 19. A core reset that meets the handshake
  before waits for a second change (interface, Resets).
* The ECO: 9 spare flops, 23 spare gates and 2 spare buffers of groups 14,
  15, 16, 17, 21 and 9, 45 nets on M2 and M3, no cell added, removed,
  moved or resized, five masks (M1, V1, M2, V2, M3). The spares left keep
  every kind within 34.0 um of every point of the rows. The ECO's final
  stage gives +21.8 ps of setup and +9.6 ps of hold slack, and the RTL,
  the synthesized netlist and the ECO's netlist are proved EQUIVALENT at
  both steps (run record "Release 2.5's metal-only ECO").
* The failing case: the new bench run `core_reset_end` and its short form
  in run 7 fail on release 2.4's RTL, and sign-off plants release 2.4's
  bridge as a fault that its bench must catch. On release 2.5's RTL both
  pass (`core_reset_end`: 24,550 checks, 0 errors, at `f784590`); at the
  specified clocks the fabric read the level fall 22.69 to 26.37 clk_core
  cycles after R1, within release 2.3's figure of 30.06, where release 2.4
  gave 55 to 61. Release 2.4's run `core_reset_stale` passes on release
  2.5's RTL (2036 checks, 0 errors). The bridge proof's check 5 now takes
  the core reset at the port register. Release 2.5's bridge passes checks
  1 to 5, and release 2.3's still fails check 5.
* Sign-off of release 2.5 (`signoff/dpd_lse_1475_r25.toml`, `[frozen]`
  against release 2.2): **SIGNOFF PASS** with the release bars from a
  fresh clone, 31 checks, 0 cells added, removed, moved or resized, 45
  nets rerouted, release 2.4's bridge caught as a fault; own checks 18 of
  18; hand-over set built and checked (run s16).

Release 2.2, under it, is release 2.1 with 540 spare cells (0.95% of the
cells, 75.3 um2) in 24 groups on a grid of 6 x 4 tiles, every spare kind
within 35 um of every point of the rows; the four groups by the fabric
logic add clk_fab flops (`runs/spares_2.2.rst`).

Release run s16 signed off release 2.5. It is `make release-25
THREADS=8` from a fresh clone of commit `f784590` with an empty `build`:
release 2.1's and 2.2's layouts and release 2.5's ECO rebuilt, release 2.2
(30 checks) and release 2.5 (31 checks, `[frozen]` base layers and V3 to
V9, M4 to M9 unchanged against release 2.2, 0 cells added, removed, moved
or resized, 45 nets, release 2.4's bridge caught as a fault) both
**SIGNOFF PASS** with the release bars; own checks 11 of 11 and the spare
checks for 2.2 and 18 of 18 for 2.5; release 2.2's final DEF equal to the
SHA-256 sum of s14's, and release 2.5's to the one signed off in the work
tree before the run. It stopped when release 2.5's hand-over set was
built, since the views' power run of the netlist left the bridge's
handshake registers unknown; after commit `c5e2a27` gave that run a
random start state, release 2.5's set was built and checked in the same
clone, every damaged copy failing (`runs/signoff.rst`, Release 2.5). Run
s15 (`make release` from a fresh clone of `4beb1a0`, 158 minutes) signed
off releases 1.0, 1.1, 2.0, 2.1, 2.2 and 2.4 with the release bars and is
their last release run; `make release` with release 2.5 in its lane has
not been run whole.

Release 2.3 stays as it was: commit `07ee13a` with the hand-over set of
run s14; `make release-23` still builds and signs it off, and its own
checks now show check 5 failing on its bridge. Release 2.4 stays as run
s15 left it (commit `4beb1a0` with its hand-over set); `make release-24`
still builds and signs it off, and `make release` runs release 2.5 in its
place.

Figures of release 2.5 come from run s16 at commit `f784590` (its hand-over set
at `c5e2a27`), those of releases 2.4 and 2.2 from run s15 (sign-off and own
checks), and release 2.1's from run s10.

| figure | limit or goal | release 2.5 (s16) | release 2.4 (s15) | release 2.2 (s15) | release 2.1 (s10) |
|---|---|---|---|---|---|
| power, full load (TT) | at most 76.0 mW | 75.25 mW | 75.23 mW | 75.26 mW | 74.83 mW |
| standard-cell power | | 25.29 mW (clock 6.32, sequential 9.64, combinational 9.33) | 25.28 mW (clock 6.32, sequential 9.64, combinational 9.32) | 25.29 mW | 24.86 mW |
| standard-cell area | at most 9,450 um2, spares in | 9,253.5 um2 | 9,253.5 um2 | 9,253.5 um2 (spares 75.3) | 9,123.2 um2 |
| die area | at most 22,325 um2 | 22,324.4 um2 | 22,324.4 um2 | 22,324.4 um2 | 22,324.4 um2 |
| setup, SS, functional | no negative slack | +26.8 ps (ECO's final stage +21.8 ps) | +26.8 ps | +26.8 ps | +21.5 ps |
| hold, FF | no negative slack | +9.6 ps (ECO's final stage +9.6 ps) | +9.6 ps | +9.6 ps | +9.7 ps |
| clk_core latency, skew (SS) | | 292.3 ps, 21.2 ps | 292.3 ps, 21.2 ps | 292.3 ps, 21.2 ps | 296.0 ps, 21.6 ps |
| clk_fab arrival (SS) | | 133.2 ps | 133.2 ps | 133.2 ps | 132.5 ps |
| static IR drop | 2.5% | 1.15% | 1.15% | 1.15% | 1.15% |
| idle standard-cell power | 12% of full load | 3.85% (registers without a reset started at random values) | 3.79% | 3.79% | 2.97% |
| clock-gated clk_core flops | 95% | 98.43% | 98.43% | 98.43% (the spare flops run) | 99.1% |
| SLVT share | 32% of cells | 19.27% | 19.27% | 19.27% | 19.7% |
| placed cells | | 58,175 | 58,175 | 58,175 | 57,109 |
| registers | | 10,424 | 10,423 | 10,415 (and 80 spare flops) | 10,415 |
| throughput | 4,600 cycles a block | 4,552 | 4,552 | 4,552 | 4,552 |
| latency L | 554 cycles | 551 | 551 | 551 | 551 |
| mutants caught | 26 of 30 | 27 of 30 | 27 of 30 | 27 of 30 | 27 of 30 |
| cells added, removed, moved, resized | 2.4 and 2.5: 0 | 0, 0, 0, 0 (ECO and sign-off) | 0, 0, 0, 0 | | |
| nets rerouted | 2.4: at most 35; 2.5: at most 45 | 45 (ECO and sign-off) | 35 | | |
| spare reach after the fix | 35 um | 34.0 um (34 of 540 used) | 34.0 um (25 of 540 used) | 34.0 um | |

Release 2.1 stays as it was: commit `e8422bc` with the hand-over set of run
s10. Its standard cells and SRAMs, clock tree, scan chains and figures are
in the table above and in its release note.

Releases 1.0, 1.1, 2.0 and 2.1 are unchanged. Release 2.1 is commit
`e8422bc` with the hand-over set of run s10, release 2.0 commit `3a549a5`
(run s9), release 1.1 commit `bafa1ac` (run s8) and release 1.0 commit
`da36725` (run s7).

To build each release: `make final` builds release 1.0 from the RTL under
`build/dpd_lse/`, `make eco-layout` builds release 1.1 from that database
under `build/eco/`, `make grade-layout` builds release 2.0 under
`build/grade/`, `make r21-layout` release 2.1 under `build/grade21/`,
`make r22-layout` release 2.2 under `build/grade22/`, and `make r23-layout`,
`make r24-layout` and `make r25-layout` releases 2.3, 2.4 and 2.5 under
`build/grade23/` to `build/grade25/` from release 2.2's final database,
each grade from copies of release 1.1's sources with its own modules or
patches laid over them; `make` builds all eight. `make signoff` rebuilds
and signs off 1.0, 1.1, 2.0, 2.1, 2.2 and 2.5 in that order, each beside
its own checks, and `make release` adds the hand-over sets of 1.1, 2.0,
2.1, 2.2 and 2.5 (`make views` builds 1.0's, `make release-23` and `make
release-24` sign off releases 2.3 and 2.4 and build their sets).

### Release 2.1

Release 2.1's figures come from run s10 (commit `e8422bc`), whose every
figure equals that of run g2 (commit `58aaf7a`) but the mutant share,
unless the source column names another run; release 2.0's from run s9 at
commit `c40773e`.

| target | limit | release 2.1 | release 2.0 | source (2.1) |
|---|---|---|---|---|
| clk_core | | 1474.56 MHz (678.17 ps) | 1474.56 MHz | |
| standard-cell power, full load (TT) | 2.1: at most 26.0 mW | 24.86 mW (clock 6.08, sequential 9.43, combinational 9.34) | 30.68 mW | sign-off goal `power_mw` |
| power, full load (TT) | 2.1: at most 76.0 mW | 74.8 mW, SRAMs 49.97 mW of it (estimate) | 80.6 mW, SRAMs 49.95 | sign-off goal |
| standard-cell area | 2.1: at most 9,450 um2 | 9,123 um2 | 10,278 um2 | sign-off goal `cell_area_um2` |
| setup, SS, functional mode | no negative slack | +21.5 ps | +22.1 ps | sign-off |
| setup, shift mode (250 MHz) | no negative slack | +388 ps | +363 ps | sign-off |
| hold, FF, both modes | no negative slack | +9.7 ps | +9.7 ps | sign-off |
| clock skew, clk_core | | 21.6 ps, 296 ps mean insertion | 26.3 ps, 232 ps | sign-off |
| placed cells | about 56,000 for the grade | 52,637 placed; 57,109 routed with tree and hold buffers | 58,527; 62,015 | `make r21-place`, g2 |
| die area | 2.1: at most 22,325 um2 (at its freeze); the grade: 24,277 | 22,324.4 um2 (175.176 x 127.440 um) | 24,276.5 um2 | sign-off goals |
| throughput | 4,600 cycles a block | 4,552 (testbench spacing), 4,544 from pair 0 to `irq` | 4,556, 4,548 | bench, workload run |
| latency L | 554 cycles | 551 | 551 | `make r21-latency` |
| SLVT share | 32% of cells | 19.7% | 5.2% | `make r21-own-checks` (slvt) |
| idle standard-cell power | 12% of full load | 2.97% (1.02 of 34.5 mW, TT, extracted) | 2.24% | `make r21-own-checks` (power-ratio) |
| clock-gated clk_core flops | 95% | 99.1% | 99.3% | `make r21-own-checks` (slvt) |
| static IR drop | 2.5% per rail | 1.15% (8.03 mV) | 1.08% | sign-off |
| clock-pin slew, TT | 60 ps | 33.8 ps | 34.4 ps | sign-off |
| starting utilization, outline | 54%, 1.4:1 | 53.60%, 1.388 | 53.96%, 1.412 | floorplan check |
| DRC, LVS, routing | no error | 0 | 0 | sign-off |
| scan chains | 8, none mixing clocks | six clk_core chains of 1,468 flops, one of 1,465, 142 clk_fab flops, flush passes | 1,820 and 1,821, 142 | `make r21-own-checks` (scan-flush) |
| final netlist equal to RTL | proved | EQUIVALENT (own proof) and sign-off equiv | EQUIVALENT | `make r21-own-checks` |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (s10; g2 28 of 30 with the gate watch); survivors caught by `make r21-abort-flush` or proved (`make mutant-proofs`) | 26 of 30, 20 of 20 | sign-off |
| register clones | a record | none cloned (`runs/clones_2.1.rst`) | operand copies | run record |

Sign-off's power splits into standard cells and SRAMs as follows. The SRAM
figures are estimates from typical-only views, with 2 mW counted for each
macro while it is enabled, which is 16 mW of each 1474.56 MHz figure.

| release | standard cells | SRAMs | total | run |
|---|---|---|---|---|
| 1.0 | 22.79 mW | 45.21 mW | 68.00 mW | s9 |
| 1.1 | 22.80 mW | 45.21 mW | 68.01 mW | s9 |
| 2.0 | 30.68 mW | 49.95 mW | 80.64 mW | s9 |
| 2.1 | 24.86 mW | 49.97 mW | 74.83 mW | g2 and s10 |
| 2.2 | 25.44 mW | 49.97 mW | 75.41 mW | k2 |
| 2.3 | 25.44 mW | 49.97 mW | 75.41 mW | m3 |
| 2.4 | 25.28 mW | 49.95 mW | 75.23 mW | s15 |

What rests on estimates: every path through a macro is timed with the
typical-only macro views derated by 10%, and so are the timing views' arcs
through them; the macros' power is counted at 2 mW each at sign-off; the
macros are black boxes in the GDS (the platform has no layout for them) and
ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins. This
block is flat, so there is no hierarchy to time flat.

How release 2.1 was recovered (`runs/power_2.0.rst`,
`runs/grade21_trials.rst`): release 2.0's 30.68 mW of standard cells were
45% flops, 24% tree buffers and 25% combinational logic. Release 2.0's
carry-save stages held 4,584 flops, and release 1.1's RTL had already met
sign-off at 678.17 ps (run t2), so release 2.1 takes release 1.1's
multipliers again (-3.89 mW, -1,253 um2 by unit). The FFT's flop delay
lines shifted all 1,792 flops of the three longest at every edge; as rings
only three words load a cycle (-2.13 mW, +148 um2), and the memory delay
lines load each half word once (-0.35 mW). The tree's wider leaf slew and
small buffers behind the leaf gates saved 1.02 mW and 235 um2 (t7 against
t6). Setup slack stayed at +21.5 ps against release 2.0's +22.1 ps, so the
recovery gave up 0.6 ps of margin; SLVT rose from 5.2% to 19.7% of cells,
within its 32% cap. No timing exception was added.

## Open points

* Top-level acceptance of the abstracts of releases 2.5, 2.4, 2.3, 2.2,
  2.1, 2.0 and 1.1 is outstanding. Releases 2.2 to 2.5 drop in for release
  2.1 by outline and pins, proved by sign-off's `[frozen]` for releases 2.2
  to 2.5. Their timing views differ
  (integration notes, Releases 2.2 to 2.5). Release 2.1 is not a drop-in
  for release 2.0: its outline, pin positions and clock insertion delay
  differ.
* Our own proof of release 1.1's final netlist against the patched RTL ends
  INCONCLUSIVE (no relation between the registers found in 1,800 s), with the
  patched synthesis's hints, with release 1.0's, and with both resets named.
  It is listed in `tb/pending`. Sign-off's equiv proves the netlist equal
  to the resynthesized patched RTL, and its rtl check compares it with the
  patched RTL, 1,380 of 32,487 points by 20,000 random cycles.
* After a core reset with no access in flight, at clk_fab below about a
  sixteenth of clk_core, releases 1.1 to 2.2 may let the fabric miss the
  core's reset level, and `CORE_RESET_SEEN` then stays clear (interface,
  Resets). Releases 2.4 and 2.5 close it. Release 2.3 closes it but for
  two cases at clk_fab below about a nineteenth of clk_core (power-up with
  the fabric's copy at 1, and a fabric reset after a core reset that came
  while the fabric still showed the one before), which releases 2.4 and
  2.5 close too.
* The own proofs of the final netlists of releases 2.3 to 2.5 run in three
  links (RTL to synthesis, synthesis to the final netlist with the fix's
  three, eight or nine flops renamed, and that rename alone), since the
  proof in one step ends INCONCLUSIVE after 1,800 s, as release 1.1's does.
* The power-up case of the stale-copy run (the fabric's synchronizer of the
  level at 1 before clk_fab's first edge) needs a bound file that sets that
  state, and the design's bench list may hold no such file and no more than
  twelve runs, so it runs in our own checks alone (`make r24-stale-reset`, and
  on release 2.5's sources `make r25-stale-reset`). As an extra bench of
  sign-off it broke the mutant check's build, which does not keep the design's
  hierarchy. The bridge proof starts from all zeros, so it never starts with
  that copy high.
* Two wrong versions of release 2.4's fabric side, which release 2.5
  keeps, pass every bench run of release 2.4: one whose fabric answers
  whatever its copy of the level shows, and one that also answers during
  a fabric reset. Only the bridge proof's check 5 fails them (its wrong
  changes `wrong_level` and `wrong_answer_reset`).
* **Listed miss.** Release 2.5's core asks the fabric only from R1 + 1, since
  check 5 of the bridge proof asks for a sample after every edge that leaves the
  port register set. After a core reset longer than about 5 clk_core and one
  clk_fab cycle, at clk_fab more than about 9 times slower than clk_core, the
  level therefore ends after release 2.3's figure (the later of R1 + 19 and E0 +
  6 clk_core + 3 clk_fab cycles, plus 3 clk_fab cycles), by up to about 2
  clk_fab cycles. `make r25-reset-end-long` (core resets of 40 to 300 edges)
  fails on release 2.5's RTL with 132 late ends of the 192 at the slower
  clk_fab: the last read of the level fell at clk_fab 12 times slower 60.7
  clk_core cycles after R1 against 55, at 20 times 100.8 against 79 to 86, at 30
  times 149.5 against 109 to 146, and at 64.5 times up to 321.7 against 212.5 to
  313 for core resets of 80 edges and more. At the specified clocks and at the
  ratios of `core_reset_end` with core resets of up to 40 edges every end lies
  within the figure. A trial in the work tree, not in the repository, asked
  at the port register's first edge instead and opened check 5 only where
  the port register rises: it passed checks 1 to 5 of the bridge proof
  (release 2.3's bridge still failed check 5 in that form) and ended every
  level of `core_reset_end` and of its long form within the figure, but in
  RTL simulation it left `ask` unknown after power-up, since `port_seen` is
  unknown at the first edge of the power-up reset. It needs a form of that
  edge that is safe from power-up and another spare mapping, and was not
  taken further (run record "Release 2.5's metal-only ECO").
* No bench run times the end of the level after a core reset that meets
  the handshake of the one before; its bound (the later of R1 + 19 and R1
  + 8 clk_core + 6 clk_fab cycles) is argued from the RTL only. The run
  `core_reset_end` does not catch a bound looser than release 2.3's
  figure by less than a clk_fab cycle.
* **Open defect.** Release 2.5's handshake registers have no reset, so a
  four-state simulation of its final netlist leaves them unknown after the
  power-up resets, in either release order, and every read of the core
  window waits with `hreadyout`, `hresp` and `hrdata` unknown.
  `make r25-reset-x-netlist` (the reset bench on the final netlist, both
  resets low from time 0, every read checked against its reset value)
  fails on it with 36 unknown or wrong values in each order, and `make
  r24-reset-x-netlist` passes on release 2.4's netlist; both run on demand.
  The RTL check (`make r25-reset-x`) passes, as the RTL's `if` statements
  take an unknown as false. No mend was found: every change tried in the
  work tree that gives the handshake a known state from the two resets
  failed check 5 of the bridge proof, where a fabric reset meets a core
  reset (run record "Release 2.5: four-state reset of the final netlist").
  So there is no release 2.6, and a four-state netlist simulation must give
  the five registers a start value (integration notes, Releases 2.2 to
  2.5). The own power check and the views' power run start every register
  without a reset at a random value (seed 25); release run s16 first
  stopped in the views for want of that start.
* In functional mode `scan_out` follows the last flop of each scan chain,
  and two of release 2.2's chains, which releases 2.4 and 2.5 keep, end in
  registers without a reset, so `scan_out[1:0]` is unknown after reset in
  a four-state netlist simulation. The netlist check leaves `scan_out` out;
  the RTL, which ties it to 0 before the chains exist, does not show it.
* Release 2.5 ends the handshake at the first change of the answer on the
  strength of its own record (`reset_shown`) that the handshake before has
  ended. From an unknown power-up or scan state that record and the
  synchronizers may hold any value, so the first core reset after power-up
  can end its level on a sample that was in the synchronizers before it.
  `CORE_RESET_SEEN` is still set at a clk_fab edge after that core reset,
  at which the answer changed, but from a copy that may be older. The
  bridge proof starts from zeros and does not cover this case.
* In the bench built for sign-off's simulator with a random start state
  (`+verilator+rand+reset+2`, seed 5), an assertion of the Gram lane
  (`gram_lane.v`, line 342) fires at time 0 in every test; starts from all
  zeros and all ones pass. Sign-off's bench and gate-level runs do not use
  that start.
* The spare plan's 35 um reach rests on the formula and on timed insertions
  into release 2.2's first layout (design review, K1); no insertion was
  timed at 35 um on the signed-off layout. A fix to a register input with
  less than a fifth of the period spare (27% of them) needs a group within
  about 10 um. The spares' share of the clock tree is not split out of the
  clock power.
* Release 2.2 has 610 more hold buffers than release 2.1, 531 of them on
  scan paths, because its chains are stitched after the last global
  placement (`runs/spares_2.2.rst`).
* After a fabric reset, releases 2.4 and 2.5 set `CORE_RESET_SEEN` again
  only for a core reset whose handshake had not ended before it
  (specification, Release 2.4 and Release 2.5); the stale-copy run checks
  fabric resets from the first and
  second clk_fab edge after E0 within 4 clk_fab cycles, and release 2.3's
  slow-reset run counts later ones.
* The `FAB_STATUS` bench checks only what the interface states: it does not
  time when the core's level is seen again after a fabric reset (it reads
  it from cycle 8 on its own bound), and it does not test a `FAB_STATUS`
  write or `irq` in those cycles.
* The bridge proof has no progress property; the bench's watchdog stands in.
* The DRC deck runs on 47 windows of the die a draw. Eleven draws of
  release 1.0 reached 176 of its 234 windows and nine draws of release 2.1
  (g2 and d11 to d18) 175, every draw passing; 59 windows of release 2.1,
  32 of them mostly standard cells, were reached by none and are unchecked
  (`runs/drc_coverage.rst`). No further draws were made on release 2.0.
* Mutants: the draw is not always decided in time by the command's short
  proof, so its result varies between runs. The survivors of releases 2.0
  and 2.1 (sequencer `flush_count` and capture `head_frame`) are answered
  outside sign-off's runs: the abort bench (`make abort-flush`,
  `make r21-abort-flush`) catches the first through the unit gates, though
  no port shows it, and mutant 1's proof covers the second; sign-off still
  counts both as survivors. Of release 1.0's survivors, six are proved or
  caught (one only at the sums' inputs) and three are argued from the RTL
  only (`runs/mutants.rst`).
* The gate-closing check runs only on the RTL, in a second build of the
  bench that sign-off does not count at a release.
* The 18-bit clamp of the cross operand cannot act for any feedback spectrum
  the FFT produces (specification, Bins and spectra); its negative branch is
  the only uncovered branch of releases 1.x and 2.1.
* clk_fab is timed at three clk_core periods, tighter than its 2,500 ps,
  because the timer needs a common period to bound the crossings: 2,441.4 ps
  in release 1.x and 2,034.5 ps in the grade, where every fab path loses
  18.6% of its period.
* The layout tool's timer gives the worst path up to 25 ps less slack than
  sign-off's on the same parasitics (Tools, Hand-off views). The flow still
  closes on it, which leaves margin; the hand-off views are written and
  checked by sign-off's timer.
* Release 2.1's sums keep their part of the clock tree running while the
  lane runs, 0.77 mW for flops that load once in 128 cycles; opening the
  sums' unit gate only for the adds would save most of it and was not done
  (`runs/grade21_trials.rst`). Its FFT has five leaf gates to a ring word,
  where one larger gate would do (design review, P1).

## Release runs

| run | what | commit | result |
|---|---|---|---|
| s9 | `make release` from a fresh clone, releases 1.0, 1.1 and 2.0 | `c40773e` (views checked at `4e1bf1b`) | 1.0 **SIGNOFF PASS** (29 checks, final DEF byte for byte s7's), 1.1 **SIGNOFF PASS** (30), 2.0 **SIGNOFF PASS** (29); own checks pass but for release 1.1's listed final-netlist proof; hand-over sets built and checked |
| s11 | `make release`, six releases, fresh clone of `3a4d91a` | stopped: the disk filled during release 2.3's sign-off |
| s12 | `make release`, four lanes, fresh clone of `556fa52` | stopped: four sign-offs side by side ran out of memory |
| s15 | `make release`, releases 1.0 to 2.2 and 2.4 in two lanes, fresh clone of `4beb1a0` | 1.0 **SIGNOFF PASS** (29), 1.1 **SIGNOFF PASS** (30), 2.0 **SIGNOFF PASS** (29), 2.1 **SIGNOFF PASS** (29), 2.2 **SIGNOFF PASS** (30), 2.4 **SIGNOFF PASS** (31); own checks pass but for release 1.1's listed final-netlist proof; hand-over sets of 1.1, 2.0, 2.1, 2.2 and 2.4 built and checked; DEFs of 1.0, 1.1, 2.0, 2.1 and 2.2 equal to earlier runs' sums; 158 minutes |
| s16 | `make release-25`, releases 2.2 and 2.5, fresh clone of `f784590` | 2.2 **SIGNOFF PASS** (30), 2.5 **SIGNOFF PASS** (31); own checks 11 of 11 (2.2, with the spare checks) and 18 of 18 (2.5); release 2.2's set built and checked; stopped in release 2.5's views (exit 2, 70 minutes), which were built and checked after `c5e2a27` in the same clone |
| s14 | `make release`, six releases in two lanes, fresh clone of `07ee13a` | 1.0 **SIGNOFF PASS** (29), 1.1 **SIGNOFF PASS** (30), 2.0 **SIGNOFF PASS** (29), 2.1 **SIGNOFF PASS** (29), 2.2 **SIGNOFF PASS** (30), 2.3 **SIGNOFF PASS** (31); own checks pass but for release 1.1's listed final-netlist proof; hand-over sets of 1.1 to 2.3 built and checked; DEFs of 1.0, 2.0 and 2.1 equal to their manifests' sums; 145 minutes |
| s13 | `make release-2x`, fresh clone of `556fa52` | 2.1 **SIGNOFF PASS** (29, DEF byte for byte g2's), 2.2 **SIGNOFF PASS** (30), 2.3 **SIGNOFF PASS** (31); own checks pass; hand-over sets of 2.1 to 2.3 built and checked; 86 minutes; 1.0, 1.1 and 2.0 rebuilt byte for byte s10's in the work tree, not signed off again |
| s10 | `make release` from a fresh clone, releases 1.0, 1.1, 2.0 and 2.1 | `e8422bc`, fast-forwarded to `c9f1f7b` during release 1.1's checks (records, documents and the view check's damaged-layout case) | 1.0 **SIGNOFF PASS** (29), 1.1 **SIGNOFF PASS** (30), 2.0 **SIGNOFF PASS** (29), 2.1 **SIGNOFF PASS** (29); final DEFs of 1.0, 1.1 and 2.0 byte for byte s9's, of 2.1 byte for byte g2's; own checks 11 of 11 for 1.0, 2.0 and 2.1, 8 and 1 listed for 1.1; hand-over sets of 1.1, 2.0 and 2.1 built and checked, every damaged copy failing (`runs/release_2.1.txt`); 140 minutes in all |

## Hand-off views

`make views` builds the hand-over set in `build/views/` from the last whole
sign-off run, and refuses unless that run passed on this very `final.def`
and `final.gds` (`RELEASE=1` also asks for a release run): GDS, abstract,
final netlist, standalone constraints of each mode at SS, TT and FF, Liberty
views at SS, TT and FF written by sign-off's timer one corner a session,
sign-off's parasitics for each corner, the figures file (latency, power at
full load and idle, IR drop, slacks), the register clone record and a
manifest with the commit and SHA-256 sums. `make check-views` checks them;
`make check-views-test` shows each of its checks failing on a damaged copy.
`make eco-views`, `make grade-views`, `make r21-views`, `make r22-views`,
`make r23-views`, `make r24-views` and `make r25-views` build the sets of
releases 1.1 to 2.5 in the same way into `build/eco/views/`,
`build/grade/views/` and `build/grade21/views/` to `build/grade25/views/`,
with each grade's own constraints (releases 2.3's to 2.5's with their new
crossings), clone record (`runs/clones_1475.rst`, `runs/clones_2.1.rst`
to `runs/clones_2.5.rst`), die and periods. The integration notes list
every file with the run and commit it comes from, what differs between
the releases, and what a top integrator needs beyond them.

The ten worst setup and hold endpoints of each grade, with what limits them
and what to try first for a faster clock, are in `runs/signoff.rst` (Worst
paths, and Worst paths of release 2.0).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, release note, design review, pictures |
| `rtl/` | Verilog of releases 1.0 and 1.1 (with `eco/rtl.patch`), one module per file; macros, clock gates and synchronizers behind wrappers |
| `grade/` | release 2.0: its own modules (`grade/rtl/`), constraints, flow settings and design file, over release 1.1's sources; the constraints serve release 2.1 too |
| `grade21/` | release 2.1: its RTL patch on release 1.1's sources, flow settings and design file |
| `grade22/` | release 2.2: its flow settings (the spare cells' hook) and design file |
| `grade23/` | release 2.3: its RTL, testbench and constraints patches, design file and flow settings |
| `eco23/` | release 2.3: the metal-only ECO's stages on release 2.2's final database, which releases 2.4 and 2.5 run too |
| `grade24/` | release 2.4: its RTL, testbench and constraints patches on release 2.3's, design file and flow settings |
| `eco24/` | release 2.4: the ECO's edit and the bounds of its new crossings |
| `grade25/` | release 2.5: its RTL, testbench and constraints patches on release 2.4's, design file and flow settings |
| `eco25/` | release 2.5: the ECO's edit and the bounds of its crossings |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | top-level testbench and our macro simulation models |
| `tests/` | unit benches, generated cases (`tests/cases/`), bad inputs of our own checks, power, reset and `FAB_STATUS` benches |
| `constraints/` | the SDC of release 1.x for both modes |
| `flow/` | floorplan, macro, pin, power-grid, scan, spare-cell, placement, clock-tree, routing, hold-repair ECO and final scripts, shared by all releases |
| `eco/` | release 1.1: the patches of the RTL, testbench and constraints, and the scripts of the functional ECO on release 1.0's routed database |
| `scripts/` | own checks (gating, SLVT, latency, floorplan, scan flush, power ratio, views, spare cells, the ECO's new rule violations), power breakdown by unit and kind, endpoint classes, DRC window and worst-path listings, view manifest |
| `signoff/` | sign-off configurations of the seven releases and the locked limits |
| `runs/` | run table (`runs.csv`), run records, clone records and the sign-off excerpts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs four lanes side
by side. The first runs the model's self-test, our own checks on their bad
inputs, `signoff run --only lock,design,bench,coverage,mutants` for release
1.0 (which also runs the bench's second build with the gate watch) and
`--only design,bench` for release 1.1 on its patched sources, the
four-state reset check, the latency probe, release 1.0's flow through
placement with its checks, the equivalence proof of the placed netlist,
`signoff run --early` on the placed DEF, and the gating and SLVT checks on
the placed netlist. The second runs the same for release 2.1 on its
sources (`--only design,bench`, the latency probe, the flow through
placement with the checks of `ci-place`, and the gating and SLVT checks),
then the `FAB_STATUS` bench, the basis generator's rounding bench and the
abort bench on release 1.1's, 2.0's and 2.1's sources, each with its
damaged copies. The third runs release 2.0's bench, latency probe, flow
through placement with its checks and gating and SLVT checks. The fourth
runs release 2.2's flow through placement with the spares in and the
checks of `ci-place` (`--early` among them), release 2.5's bench
(`--only design,bench`: the slow core resets, the stale-copy fabric resets
and the level's end in run 7), the slow core reset run on release 2.3's
RTL with its failure on release 2.2's and its damaged copies (`make
r23-slow-reset-test`), the stale-copy run on release 2.4's RTL with its
failure on release 2.3's and its damaged copies (`make
r24-stale-reset-test`), release 2.4's stale-copy run on release 2.5's RTL
(`make r25-stale-reset`), and the run `core_reset_end` with its failure on
release 2.4's RTL and its damaged copies (`make r25-reset-end-test`).
From a fresh clone of `d0fe2b5`, with an empty HOME and no other
environment than PATH, it passed 10 of 10, 11 of 11, 5 of 5 and 6 of 6
steps in 7.7 minutes here, beside bridge proofs in the work tree (5.7
minutes at `5557d63`). CI does not run the four-state check of a final
netlist, which needs a routed layout.

CI leaves out everything after placement (clock tree, routing, the ECOs of
releases 2.3 to 2.5, the whole sign-off, the own checks of the routed
layouts, the views), coverage and mutants of releases 1.1 to 2.5, and the
bridge and mutant proofs;
`make signoff` and `make release` run those outside CI.

`make final` builds release 1.0 from RTL to GDS under `build/dpd_lse/`
(about seven minutes on four threads), `make eco-layout` builds release
1.1 from it under `build/eco/` (about three more), `make grade-layout`
builds release 2.0 under `build/grade/` (about nine), `make r21-layout`
release 2.1 under `build/grade21/` (about seven), `make r22-layout`
release 2.2 (about seven), `make r24-layout` release 2.4's ECO on it
(about four) and `make r25-layout` release 2.5's. `make signoff` builds
the current releases and runs, for each in turn, the whole sign-off and
our own checks side by side. `make release` runs them in two lanes with
the release bars, then builds the hand-over sets of releases 1.1, 2.0,
2.1, 2.2 and 2.5 (`make eco-views`, `make grade-views`, `make r21-views`,
`make r22-views`, `make r25-views`) and shows their checks failing on
damaged copies; `make views` builds release 1.0's. `make bridge-proof`,
`make grade-bridge-proof`, `make r21-grade-bridge-proof`, `make
r24-bridge-proof` and `make r25-bridge-proof` run the two-clock proof of
the bridge on release 1.1's, 2.0's, 2.1's, 2.4's and 2.5's sources, and
`make mutant-proofs` the proofs of the surviving mutants. `make
r25-reset-end` runs the bench run `core_reset_end` on release 2.5's
sources, and `make r24-reset-end-fails` shows it and run 7 failing on
release 2.4's RTL. `make r25-reset-end-long` runs it with core resets of
40 to 300 edges at slower clk_fab, and fails on release 2.5 (a listed
miss, Open points).
`make power-breakdown` splits a sign-off run's power and cell area by unit
and kind of cell. The `r21-` targets run the grade's rules (`grade-`) with
release 2.1's folders. The tools, their versions and which step each runs
are listed in `tools/README.rst`. The project needs the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.
