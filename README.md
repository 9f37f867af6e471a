# Dufourspitze-DPD: dpd_lse

`dpd_lse` is the sub-band least-squares estimator of a transmit predistorter.
It captures 512-sample blocks of the reference stream with the time-aligned
quarter-rate feedback, transforms the feedback and five basis functions of the
reference with one 512-point FFT, keeps 128 in-band bins of each spectrum and
folds weighted Gram and cross products into exact 48-bit sums over up to eight
blocks. Software loads the weight table, starts a run and reads the sums over
AHB-Lite. The block is hardened flat in ASAP7 with eight SRAM macros, at
1228.8 MHz (releases 1.0 and 1.1) and at 1474.56 MHz (release 2.0, level
`dpd_lse_1475`).

![routed dpd_lse, release 2.0](doc/layout_2.0_small.png)

Release 2.0, runs g1 and s9 (one layout): a 179.9 x 127.4 um core in a
184.2 x 131.8 um die,
capture buffer in the south-west corner, FFT delay lines and the weight
table along the south edge, the spectra stack on the east edge, stream pins
on the west edge and AHB-Lite, interrupt and scan pins on the north edge, as
in release 1.x.

## Status: release 2.0

Release 2.0 is the 1474.56 MHz speed grade (678.17 ps) with the function of
release 1.1 exactly: the same model, testbench, ports, registers and macros
(specification, Release 2.0; release note `doc/release.rst`). Its sources
are release 1.1's with four modules of its own in `grade/rtl/` (twiddle
multiplier, basis generator, Gram lane and sums, which keep their partial
products in carry-save form), its own constraints, flow settings and
outline, and its sign-off configuration `signoff/dpd_lse_1475.toml`.
`make release` from a fresh clone of commit `c40773e`, with an empty
`build` folder (run s9), rebuilt and signed off all three releases with the
release bars: release 1.0 (**SIGNOFF PASS**, 29 checks, final DEF byte for
byte s7's), release 1.1 (**SIGNOFF PASS**, 30 checks) and release 2.0
(**SIGNOFF PASS**, 29 checks, its die-area goal and the record of its first
whole run g1 compared; its final DEF byte for byte g1's). Every own check of
release 2.0 passed (11 of 11, the final-netlist proof EQUIVALENT among
them), as did release 1.0's (11 of 11) and release 1.1's but for its listed
final-netlist proof. Release 2.0's hand-over set was built and checked; its
first view check failed because it took the slow view's minimum period to
be the period less the worst path of all, which in release 2.0 starts at a
stream port, and it passed, with every damaged copy failing, once the check
read sign-off's worst path between registers (commit `4e1bf1b`; the clone
was fast-forwarded over commits that change no build input). The top-level
owner has not yet taken release 2.0's abstract, so its hand-over is not
complete.

Releases 1.0 and 1.1 are unchanged: release 1.1 is release 1.0 (commit
`da36725`, run s7) with the register-bridge ECO (commit `bafa1ac`, run s8,
`runs/eco_1.1.rst`). The flow changes made for the grade leave release
1.0's final DEF byte for byte as signed off in s7 and s8.

To build each release: `make final` builds release 1.0 from the RTL under
`build/dpd_lse/`, `make eco-layout` builds release 1.1 from that database
under `build/eco/`, and `make grade-layout` builds release 2.0 under
`build/grade/` from copies of release 1.1's sources with `grade/rtl/` laid
over them; `make` builds all three. `make signoff` rebuilds and signs off
1.0, 1.1 and 2.0 in that order, each beside its own checks, and
`make release` adds the hand-over sets of 1.1 and 2.0 (`make views` builds
1.0's).

Release 2.0's figures come from run s9 (layout of commit `c40773e`, equal to
g1's of `6dfab80`) unless the source column names another run; release
1.1's from run s8 at commit `bafa1ac`, which s9 repeated.

| target | limit | release 2.0 | release 1.1 | source (2.0) |
|---|---|---|---|---|
| clk_core | | 1474.56 MHz (678.17 ps) | 1228.8 MHz (813.8 ps) | |
| setup, SS, functional mode | no negative slack | +22.1 ps | +28.0 ps | sign-off |
| setup, shift mode (250 MHz) | no negative slack | +363 ps | +553 ps | sign-off |
| hold, FF, both modes | no negative slack | +9.7 ps | +9.7 ps | sign-off |
| clock skew, clk_core | | 26.3 ps, 232 ps mean insertion | 22.5 ps, 252 ps | sign-off |
| placed cells | about 56,000 for 2.0, 52,000 for 1.x | 58,527 placed; 62,015 routed with tree and hold buffers | 51,513; 55,004 | `make grade-place`, g1 and s9 |
| die area | 2.0: at most 24,277 um2 (at its freeze); 1.x: 21,730 | 24,276.5 um2 (184.248 x 131.760 um) | 21,729.6 um2 | sign-off goals |
| throughput | 4,600 cycles a block | 4,556 (testbench spacing), 4,548 from pair 0 to `irq` | 4,553, 4,545 | bench, workload run |
| latency L | 554 cycles | 551 | 551 | `make grade-latency` |
| SLVT share | 32% of cells | 5.2% | 10.7% | `make grade-own-checks` (slvt) |
| idle standard-cell power | 12% of full load | 2.24% (0.949 of 42.5 mW, TT, extracted) | 3.10% | `make grade-own-checks` (power-ratio) |
| clock-gated clk_core flops | 95% | 99.3% | 99.1% | `make grade-own-checks` (slvt) |
| static IR drop | 2.5% per rail | 1.08% (7.58 mV) | 1.06% | sign-off |
| power, full load | | 80.6 mW (TT, each SRAM counted at 2 mW) | 68.0 mW | sign-off |
| starting utilization, outline | 54%, 1.4:1 | 53.96%, 1.412 | 53.9%, 1.398 | floorplan check |
| DRC, LVS, routing | no error | 0 | 0 | sign-off |
| scan chains | 8, none mixing clocks | 7 clk_core chains of 1,820 and 1,821, 142 clk_fab flops, flush passes | 1,479 to 1,483, 142 | `make grade-own-checks` (scan-flush) |
| final netlist equal to RTL | proved | EQUIVALENT (own proof, 30 s) and sign-off equiv | sign-off equiv; own proof undecided (open) | `make grade-own-checks` |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 (27 of 30 in g1, which counts the gate watch); survivor 5 caught by `make basis-round` | 27 of 30, 20 of 20 | sign-off |
| bridge at any clock ratio | no stale or lost access | release 1.1's bridge; proved on the grade's sources | proved | `make grade-bridge-proof` |
| `FAB_STATUS` after a fabric reset | as specified | passes at eight clock ratios; fails on two damaged bridges | passes | `make fab-status`, `fab-status-test` |
| hand-off views | read alone, agree with sign-off | every constraints view gives sign-off's worst setup and hold slack of its mode and corner to the picosecond; slow view's clk_core minimum period 653.0 ps | every view within 0.05 ps; 785.8 ps | `make grade-views` |

What rests on estimates: every path through a macro is timed with the
typical-only macro views derated by 10%, and so are the timing views' arcs
through them; the macros' power is counted at 2 mW each at sign-off; the
macros are black boxes in the GDS (the platform has no layout for them) and
ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins. This
block is flat, so there is no hierarchy to time flat.

How release 2.0 closed (`runs/`): release 1.1's RTL at 678.17 ps missed by
4.2 ps at sign-off (t1), all in multiplier stages. Most of the repair had
gone into `scan_en`, which the flow's own mode timed with 330 ps of input
delay; with no outside budget there (sign-off holds it constant in both its
modes), the same RTL met sign-off by 23.5 ps (t2). The carry-save modules
then added 10 ps of sign-off slack in a trial (t3) and cut SLVT from 16.6%
to about 6%, for 12% more cell area and 5% more power. The floorplan keeps
the core width on release 1.0's track grid after one outline left 915
router violations at the spectra pins (t4), and the stream pins now start a
channel above the capture buffer. No timing exception was added; the ECO
stage on the routed database repaired hold only.

Open points:

* Top-level acceptance of release 2.0's and release 1.1's abstracts is
  outstanding. Release 2.0 is not a drop-in for release 1.1: its outline
  and pin positions differ (integration notes, Release 2.0).
* Our own proof of release 1.1's final netlist against the patched RTL ends
  INCONCLUSIVE (no relation between the registers found in 1,800 s), with the
  patched synthesis's hints, with release 1.0's, and with both resets named.
  It is listed in `tb/pending`. Sign-off's equiv proves the netlist equal
  to the resynthesized patched RTL, and its rtl check compares it with the
  patched RTL, 1,380 of 32,487 points by 20,000 random cycles.
* After a core reset with no access in flight, at clk_fab below about a
  sixteenth of clk_core, the fabric may not see the core's reset level, and
  `CORE_RESET_SEEN` then stays clear (interface, Resets). No access is lost
  or carried out twice. The grade keeps this, with the rest of release
  1.1's bridge.
* The `FAB_STATUS` bench checks only what the interface states: it does not
  time when the core's level is seen again after a fabric reset (it reads
  it from cycle 8 on its own bound), and it does not test a `FAB_STATUS`
  write or `irq` in those cycles.
* The bridge proof has no progress property; the bench's watchdog stands in.
* The DRC deck runs on 47 of the die's 234 windows a draw. Eleven draws of
  release 1.0 (s3 and d1 to d10, `runs/drc_coverage.rst`) reached 176
  windows; 58 windows, 24.8% of the die, were reached by none, 33 of them
  mostly standard cells. The release 1.1 and 2.0 runs drew their own windows
  (s9 checked 54 of release 2.0's 266); no further draws were made on
  release 2.0.
* Mutants: the draw is not always decided in time by the command's short
  proof, so its result varies between runs. Release 1.0's release runs read
  26 of 30 and 19 of 20 in control logic (s7 and s8) and 27 of 30 and 19 of
  20 (s9), release 1.1's 27 of 30 and 20 of 20 (s8 and s9), and release
  2.0's 26 of 30 and 20 of 20 (s9; survivors 0, 2, 5 and 25, of which the
  gate watch catches 25 and `make basis-round` catches 5). Of the survivors of
  release 1.0's draws, five are proved and four are argued from the RTL only
  (`runs/mutants.rst`, `make mutant-proofs`); release 2.0's survivors
  (two of them in the sequencer and capture unit, which the grade shares
  with release 1.1) were not proved.
* The gate-closing check runs only on the RTL, in a second build of the
  bench that sign-off does not count at a release.
* The 18-bit clamp of the cross operand cannot act for any feedback spectrum
  the FFT produces (specification, Bins and spectra); its negative branch in
  release 1.x and its two saturating arms in release 2.0's lane are the only
  uncovered branches.
* clk_fab is timed at three clk_core periods, tighter than its 2,500 ps,
  because the timer needs a common period to bound the crossings: 2,441.4 ps
  in release 1.x and 2,034.5 ps in release 2.0, where every fab path loses
  18.6% of its period.
* The layout tool's timer gives the worst path up to 25 ps less slack than
  sign-off's on the same parasitics (Tools, Hand-off views). The flow still
  closes on it, which leaves margin; the hand-off views are written and
  checked by sign-off's timer.
* Release 2.0 keeps 22.1 ps of setup slack at sign-off, against 33.9 ps in
  its trial t3 on another outline. Its worst paths are the stream
  handshake (`fb_tvalid` into the capture unit's pairing level), the basis
  generator's fifth-order high sum and the butterflies of stages 1 and 7
  into their delay lines, whose rounding still follows the 17-bit add
  (`runs/signoff.rst`, Worst paths of release 2.0).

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
`make eco-views` and `make grade-views` build the sets of releases 1.1 and
2.0 in the same way into `build/eco/views/` and `build/grade/views/`, with
release 2.0's own constraints, clone record (`runs/clones_1475.rst`), die
and periods. The integration notes list every file with the run and commit
it comes from, what differs in release 2.0, and what a top integrator
needs beyond them.

The ten worst setup and hold endpoints of each grade, with what limits them
and what to try first for a faster clock, are in `runs/signoff.rst` (Worst
paths, and Worst paths of release 2.0).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, release note, design review, pictures |
| `rtl/` | Verilog of releases 1.0 and 1.1 (with `eco/rtl.patch`), one module per file; macros, clock gates and synchronizers behind wrappers |
| `grade/` | release 2.0: its own modules (`grade/rtl/`), constraints, flow settings and design file, over release 1.1's sources |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | top-level testbench and our macro simulation models |
| `tests/` | unit benches, generated cases (`tests/cases/`), bad inputs of our own checks, power, reset and `FAB_STATUS` benches |
| `constraints/` | the SDC of release 1.x for both modes |
| `flow/` | floorplan, macro, pin, power-grid, scan, placement, clock-tree, routing, hold-repair ECO and final scripts, shared by all releases |
| `eco/` | release 1.1: the patches of the RTL, testbench and constraints, and the scripts of the functional ECO on release 1.0's routed database |
| `scripts/` | own checks (gating, SLVT, latency, floorplan, scan flush, power ratio, views), endpoint classes, DRC window and worst-path listings, view manifest |
| `signoff/` | sign-off configurations of the three releases and the locked limits |
| `runs/` | run table (`runs.csv`), run records, clone records and the sign-off excerpts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs two lanes side by
side. The first runs the model's self-test, our own checks on their bad
inputs, `signoff run --only lock,design,bench,coverage,mutants` for release
1.0 (which also runs the bench's second build with the gate watch) and
`--only design,bench` for release 1.1 on its patched sources, the
four-state reset check, the latency probe, release 1.0's flow through
placement with its checks, the equivalence proof of the placed netlist,
`signoff run --early` on the placed DEF, and the gating and SLVT checks on
the placed netlist. The second runs the same for release 2.0 on its
sources: `--only design,bench`, the latency probe, the flow through
placement with the checks of `ci-place`, and the gating and SLVT checks;
then the `FAB_STATUS` bench and the basis generator's rounding bench, each
with its damaged copies. From a fresh clone of `0db4933`, with an empty HOME
and no other environment than PATH, it passed 10 of 10 and 9 of 9 steps in
9.3 minutes here (and at `089fd3c` in 10.0, beside the release run's view
steps).

CI leaves out everything after placement (clock tree, routing, the whole
sign-off, the own checks of the routed layouts, the views), coverage and
mutants of releases 1.1 and 2.0, and the bridge and mutant proofs;
`make signoff` and `make release` run those outside CI.

`make final` builds release 1.0 from RTL to GDS under `build/dpd_lse/`
(about seven minutes on four threads), `make eco-layout` builds release
1.1 from it under `build/eco/` (about three more), and `make grade-layout`
builds release 2.0 under `build/grade/` (about nine). `make signoff` builds
the three and runs, for each in turn, the whole sign-off and our own checks
side by side. `make release` runs `make signoff` with the release bars, then
builds the hand-over sets of releases 1.1 and 2.0 (`make eco-views`,
`make grade-views`) and shows their checks failing on damaged copies;
`make views` builds release 1.0's. `make bridge-proof` and
`make grade-bridge-proof` run the two-clock proof of the bridge on release
1.1's and release 2.0's sources, and `make mutant-proofs` the proofs of
release 1.0's surviving mutants. The tools, their versions and which step
each runs are listed in `tools/README.rst`. The project needs the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.
