# Dufourspitze-DPD: dpd_lse

`dpd_lse` is the sub-band least-squares estimator of a transmit predistorter.
It captures 512-sample blocks of the reference stream with the time-aligned
quarter-rate feedback, transforms the feedback and five basis functions of the
reference with one 512-point FFT, keeps 128 in-band bins of each spectrum and
folds weighted Gram and cross products into exact 48-bit sums over up to eight
blocks. Software loads the weight table, starts a run and reads the sums over
AHB-Lite. The block is hardened flat in ASAP7 with eight SRAM macros, at
1228.8 MHz (releases 1.0 and 1.1) and at 1474.56 MHz (releases 2.0 to 2.4,
level `dpd_lse_1475`).

![routed dpd_lse, release 2.4](doc/layout_2.4_small.png)

Release 2.4, run s15: a 170.9 x 123.1 um core (1.388:1) in a 175.2 x
127.4 um die (1.375:1), capture buffer in the south-west corner, FFT delay
lines and the weight table along the south edge, the spectra stack on the
east edge, stream pins on the west edge and AHB-Lite, interrupt and scan
pins on the north edge, as in every release. The outline was met at 1.4:1
for the core, not the die, in release 2.1, and releases 2.2 to 2.4 keep it
so that they drop in for release 2.1.

## Status: release 2.4

Release 2.4 is release 2.2 with a metal-only fix of the register bridge
that supersedes release 2.3's (specification, Release 2.4; release note
`doc/release.rst`). Release 2.3 keeps `CORE_IN_RESET` up until the core has
seen the fabric's copy of it high, but that copy may stand from an earlier
core reset or from power-up. At clk_fab below about a nineteenth of
clk_core it then loses a core reset, with `CORE_RESET_SEEN` and its
interrupt clear for ever: after power-up with the fabric's synchronizer of
the level at 1, and where a core reset comes while the fabric's copy still
shows the one before and a fabric reset follows (design review, R15).

* The fix: out of reset the core asks the fabric for the answers 0, 1, 0
  and 1 in turn, and the fabric answers only at an edge that takes the
  level high and so sets `CORE_RESET_SEEN`, from the level and the request
  sampled at one edge out of fabric reset. Samples taken before the core
  reset can change the answer at most twice, so the level falls only once
  the fabric has taken it from a sample after the reset. Every core
  register of the handshake is reset. At the specified clocks the fabric
  sees `CORE_IN_RESET` fall R1 + 55 to 62 clk_core cycles after a core
  reset instead of R1 + 19.
* The ECO: 8 spare flops and 17 spare gates of groups 15, 16 and 17, 35
  nets on M2 and M3, no cell added, removed, moved or resized, five masks
  (M1, V1, M2, V2, M3); the spares left keep every kind within 35 um of
  every point of the rows (`runs/eco_2.4.rst`). The shared ECO stages
  rebuild release 2.3's final DEF byte for byte.
* The failing cases: bench run `core_reset_stale` at clk_fab of 64.5
  clk_core periods (power-up with the fabric's copy at 1 before clk_fab's
  first edge, and 40 placements of two core resets and a fabric reset from
  the first or second clk_fab edge after the second) fails on release
  2.3's RTL with 81 errors and passes on 2.4's; sign-off plants release
  2.3's bridge as a fault that its bench must catch. The bridge proof's
  check 5, whose observer now settles a core reset only with a copy sampled
  after it, fails on release 2.3's bridge and passes on 2.4's.

Release 2.2, under it, is release 2.1 with 540 spare cells (0.95% of the
cells, 75.3 um2) in 24 groups on a grid of 6 x 4 tiles, every spare kind
within 35 um of every point of the rows; the four groups by the fabric
logic add clk_fab flops (`runs/spares_2.2.rst`).

Release run s15 is `make release` from a fresh clone of commit `4beb1a0`
with an empty `build`, in two lanes with one sign-off at a time in each:
1.0 (29 checks), 1.1 (30), 2.0 (29), 2.1 (29), 2.2 (30) and 2.4 (31,
`[frozen]` base layers and V3 to V9, M4 to M9 unchanged against release
2.2, 0 cells added, removed, moved or resized, 35 nets, release 2.3's
bridge caught as a fault) all **SIGNOFF PASS** with the release bars; own
checks 11 of 11 for 1.0, 2.0, 2.1 and 2.2 (with the spare checks), 8 and
the listed proof for 1.1, and 17 of 17 for 2.4; the hand-over sets of 1.1,
2.0, 2.1, 2.2 and 2.4 built and checked, every damaged copy failing; final
DEFs of 1.0, 1.1, 2.0, 2.1 and 2.2 equal to the SHA-256 sums of s7, s14,
s9, s10 and s14; 158 minutes, at most 38.2 GB of memory in use
(`runs/signoff.rst`, Release 2.4 and the current releases). Release 2.4's
final DEF equals the one built and signed off in the work tree before the
run. Release 2.3 stays as it was: commit
`07ee13a` with the hand-over set of run s14; `make release-23` still builds
and signs it off, and its own checks now show check 5 failing on its
bridge. `make release` no longer runs it.

Figures of releases 2.4 and 2.2 come from run s15 (sign-off and own
checks), release 2.1's from run s10.

| figure | limit or goal | release 2.4 (s15) | release 2.2 (s15) | release 2.1 (s10) |
|---|---|---|---|---|
| power, full load (TT) | at most 76.0 mW | 75.23 mW | 75.26 mW | 74.83 mW |
| standard-cell power | | 25.28 mW (clock 6.32, sequential 9.64, combinational 9.32) | 25.29 mW | 24.86 mW |
| standard-cell area | at most 9,450 um2, spares in | 9,253.5 um2 | 9,253.5 um2 (spares 75.3) | 9,123.2 um2 |
| die area | at most 22,325 um2 | 22,324.4 um2 | 22,324.4 um2 | 22,324.4 um2 |
| setup, SS, functional | no negative slack | +26.8 ps | +26.8 ps | +21.5 ps |
| hold, FF | no negative slack | +9.6 ps | +9.6 ps | +9.7 ps |
| clk_core latency, skew (SS) | | 292.3 ps, 21.2 ps | 292.3 ps, 21.2 ps | 296.0 ps, 21.6 ps |
| clk_fab arrival (SS) | | 133.2 ps | 133.2 ps | 132.5 ps |
| static IR drop | 2.5% | 1.15% | 1.15% | 1.15% |
| idle standard-cell power | 12% of full load | 3.79% | 3.79% | 2.97% |
| clock-gated clk_core flops | 95% | 98.43% | 98.43% (the spare flops run) | 99.1% |
| SLVT share | 32% of cells | 19.27% | 19.27% | 19.7% |
| placed cells | | 58,175 | 58,175 | 57,109 |
| registers | | 10,423 | 10,415 (and 80 spare flops) | 10,415 |
| throughput | 4,600 cycles a block | 4,552 | 4,552 | 4,552 |
| latency L | 554 cycles | 551 | 551 | 551 |
| mutants caught | 26 of 30 | 27 of 30 | 27 of 30 | 27 of 30 |
| cells added, removed, moved, resized | 2.4: 0 | 0, 0, 0, 0 | | |
| nets rerouted | 2.4: at most 35 | 35 | | |
| spare reach after the fix | 35 um | 34.0 um (25 of 540 used) | 34.0 um | |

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
`make r22-layout` release 2.2 under `build/grade22/`, and `make r23-layout`
and `make r24-layout` releases 2.3 and 2.4 under `build/grade23/` and
`build/grade24/` from release 2.2's final database, each grade from copies
of release 1.1's sources with its own modules or patches laid over them;
`make` builds all seven. `make signoff` rebuilds and signs off 1.0, 1.1,
2.0, 2.1, 2.2 and 2.4 in that order, each beside its own checks, and `make
release` adds the hand-over sets of 1.1, 2.0, 2.1, 2.2 and 2.4 (`make views`
builds 1.0's, `make release-23` signs off release 2.3 and builds its set).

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

* Top-level acceptance of the abstracts of releases 2.4, 2.3, 2.2, 2.1, 2.0
  and 1.1 is outstanding. Releases 2.2 to 2.4 drop in for release 2.1 by
  outline and pins (proved by sign-off's `[frozen]`); their timing views
  differ (integration notes, Releases 2.2, 2.3 and 2.4). Release 2.1 is not a
  drop-in for release 2.0: its outline, pin positions and clock insertion
  delay differ.
* Our own proof of release 1.1's final netlist against the patched RTL ends
  INCONCLUSIVE (no relation between the registers found in 1,800 s), with the
  patched synthesis's hints, with release 1.0's, and with both resets named.
  It is listed in `tb/pending`. Sign-off's equiv proves the netlist equal
  to the resynthesized patched RTL, and its rtl check compares it with the
  patched RTL, 1,380 of 32,487 points by 20,000 random cycles.
* After a core reset with no access in flight, at clk_fab below about a
  sixteenth of clk_core, releases 1.1 to 2.2 may let the fabric miss the
  core's reset level, and `CORE_RESET_SEEN` then stays clear (interface,
  Resets). Release 2.4 closes it. Release 2.3 closes it but for two cases
  at clk_fab below about a nineteenth of clk_core (power-up with the
  fabric's copy at 1, and a fabric reset after a core reset that came while
  the fabric still showed the one before), which release 2.4 closes too.
* The own proofs of releases 2.3's and 2.4's final netlists run in three
  links (RTL to synthesis, synthesis to the final netlist with the fix's
  three or eight flops renamed, and that rename alone), since the proof in
  one step ends INCONCLUSIVE after 1,800 s, as release 1.1's does.
* Release 2.4's power-up case (the fabric's synchronizer of the level at 1
  before clk_fab's first edge) needs a bound file that sets that state, and
  the design's bench list may hold no such file and no more than twelve
  runs, so it runs in our own checks alone (`make r24-stale-reset`). As an
  extra bench of sign-off it broke the mutant check's build, which does not
  keep the design's hierarchy. The bridge proof starts from all zeros, so
  it never starts with that copy high.
* Two wrong versions of release 2.4's bridge pass every bench run: one
  whose fabric answers whatever its copy of the level shows, and one that
  also answers during a fabric reset. Only the bridge proof's check 5 fails
  them (its wrong changes `wrong_level` and `wrong_answer_reset`).
* Release 2.4 keeps `CORE_IN_RESET` up for the four answers of its
  handshake, so at the specified clocks a core-window access completes
  with ERROR for 25 to 30 ns more after each core reset than in release
  2.3 (R1 + 55 to 62 clk_core cycles against R1 + 19).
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
* After a fabric reset, release 2.4 sets `CORE_RESET_SEEN` again only for a
  core reset that the fabric had not answered before it (specification,
  Release 2.4); the stale-copy run checks fabric resets from the first and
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
`make r23-views` and `make r24-views` build the sets of releases 1.1 to 2.4
in the same way into `build/eco/views/`, `build/grade/views/`,
`build/grade21/views/`, `build/grade22/views/`, `build/grade23/views/` and
`build/grade24/views/`, with each grade's own constraints (releases 2.3's
and 2.4's with their new crossings), clone record (`runs/clones_1475.rst`,
`runs/clones_2.1.rst` to `runs/clones_2.4.rst`), die and periods. The integration notes list every
file with the run and commit it comes from, what differs between the
releases, and what a top integrator needs beyond them.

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
| `eco23/` | release 2.3: the metal-only ECO's stages on release 2.2's final database, which release 2.4 runs too |
| `grade24/` | release 2.4: its RTL, testbench and constraints patches on release 2.3's, design file and flow settings |
| `eco24/` | release 2.4: the ECO's edit and the bounds of its new crossings |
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
checks of `ci-place` (`--early` among them), release 2.4's bench
(`--only design,bench`, the slow core resets and the stale-copy fabric
resets in run 7), the slow core reset run on release 2.3's RTL with its
failure on release 2.2's and its damaged copies (`make
r23-slow-reset-test`), and the stale-copy run on release 2.4's RTL with
its failure on release 2.3's and its damaged copies (`make
r24-stale-reset-test`). From a fresh clone of `5c383e1`, with an empty HOME
and no other environment than PATH, it passed 10 of 10, 11 of 11, 5 of 5
and 4 of 4 steps in 7.6 minutes here (12.3 minutes at `1c7cfd5`, beside a
sign-off run).

CI leaves out everything after placement (clock tree, routing, releases
2.3's and 2.4's ECOs, the whole sign-off, the own checks of the routed
layouts, the views), coverage and mutants of releases 1.1 to 2.4, and the
bridge and mutant proofs;
`make signoff` and `make release` run those outside CI.

`make final` builds release 1.0 from RTL to GDS under `build/dpd_lse/`
(about seven minutes on four threads), `make eco-layout` builds release
1.1 from it under `build/eco/` (about three more), `make grade-layout`
builds release 2.0 under `build/grade/` (about nine), `make r21-layout`
release 2.1 under `build/grade21/` (about seven), `make r22-layout`
release 2.2 (about seven) and `make r24-layout` release 2.4's ECO on it
(about four). `make signoff` builds the current releases and runs, for
each in turn, the whole sign-off and our own checks side by side. `make
release` runs them in two lanes with the release bars, then builds the
hand-over sets of releases 1.1, 2.0, 2.1, 2.2 and 2.4 (`make eco-views`,
`make grade-views`, `make r21-views`, `make r22-views`, `make r24-views`)
and shows their checks failing on damaged copies; `make views` builds
release 1.0's. `make bridge-proof`, `make grade-bridge-proof`, `make
r21-grade-bridge-proof` and `make r24-bridge-proof` run the two-clock
proof of the bridge on release 1.1's, 2.0's, 2.1's and 2.4's sources, and
`make mutant-proofs` the proofs of the surviving mutants.
`make power-breakdown` splits a sign-off run's power and cell area by unit
and kind of cell. The `r21-` targets run the grade's rules (`grade-`) with
release 2.1's folders. The tools, their versions and which step each runs
are listed in `tools/README.rst`. The project needs the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.
