# Dufourspitze-DPD: dpd_lse

`dpd_lse` is the sub-band least-squares estimator of a transmit predistorter.
It captures 512-sample blocks of the reference stream with the time-aligned
quarter-rate feedback, transforms the feedback and five basis functions of the
reference with one 512-point FFT, keeps 128 in-band bins of each spectrum and
folds weighted Gram and cross products into exact 48-bit sums over up to eight
blocks. Software loads the weight table, starts a run and reads the sums over
AHB-Lite. The block is hardened flat in ASAP7 at 1228.8 MHz with eight SRAM
macros.

![routed dpd_lse, release 1.1](doc/layout_1.1_small.png)

Release 1.1, run s8: a 169.1 x 121.0 um core in a 173.4 x 125.3 um die,
capture buffer in the south-west corner, FFT delay lines and the weight
table along the south edge, the spectra stack on the east edge. It is the
routed release 1.0 with 164 cells of a functional ECO placed in a 44 x 17 um
area north of the centre, where the register bridge sits.

## Status: release 1.1; release 2.0 in progress

Release 2.0 is a second speed grade at 1474.56 MHz (678.17 ps), level
`dpd_lse_1475`, with the function of release 1.1 (specification, Release
2.0). Its sources are in `grade/` and build under `build/grade/`
(`make grade-layout`). It is not signed off yet: release 1.1's RTL at that
clock missed by 4.2 ps at sign-off (trial t1, `runs/grade_t1_trial.rst`),
and the product stages of the multipliers are being pipelined for it.


This is release 1.1; the release note is `doc/release.rst`. Release 1.1 is
release 1.0 (commit `da36725`, run s7) with one functional change, made as
an ECO on its routed database: the register bridge no longer rests on the
ratio of the two clocks after a fabric or core reset (`runs/eco_1.1.rst`).
`make release` from a fresh clone of commit `bafa1ac`, with an empty `build`
folder, rebuilt release 1.0 from its RTL and gave **SIGNOFF PASS** with the
release bars again, then built release 1.1 on that database and gave
**SIGNOFF PASS** with the release bars for it too (`signoff run --release`
of `signoff/dpd_lse_eco.toml`: 30 checks, the `[frozen]` comparison against
release 1.0 and the change's own targets among them), and built and checked
release 1.1's hand-over set (run s8, `runs/signoff.rst`, Release 1.1). Its
last step, the failing cases of the view check, stopped at a damaged-report
case that named release 1.0's layout path and so changed nothing in release
1.1's report; with the case widened (commit `be09c3f`), that step was run
again on s8's views and every case failed as it should. All 11 of our own
checks on release 1.0 passed. Of the 9 on release 1.1, every one passed
except the proof of the final netlist against the patched RTL, which ends
undecided and stays open in `tb/pending`; sign-off's own equivalence check
proves that netlist equal to the resynthesized patched RTL. Later commits
widen that damaged-report case, fix the order in which the ECO connects the
changed endpoints (a rebuild differs from s8's layout only in the order of
the pins in one net's DEF line), and update documents and records. The
top-level owner has not yet taken the abstract, so the hand-over is not
complete.

To build either release: `make final` builds release 1.0 from the RTL under
`build/dpd_lse/` (its sources are the frozen ones in `rtl/`, `tb/` and
`constraints/`), and `make eco-layout` builds release 1.1 from that database
under `build/eco/`, applying the patches in `eco/` to copies of the sources.
`make signoff` signs off both, release 1.0 first.

Every figure below comes from run s8 at commit `bafa1ac` unless the source
column names another run.

| target | limit | release 1.1 | source |
|---|---|---|---|
| setup, SS, functional mode | no negative slack | +28.0 ps | sign-off, s8 |
| setup, shift mode (250 MHz) | no negative slack | +553 ps | sign-off, s8 |
| hold, FF, both modes | no negative slack | +9.7 ps | sign-off, s8 |
| clock skew, clk_core | | 22.5 ps, 252 ps mean insertion | sign-off, s8 |
| placed cells | about 52,000 | 51,513 placed for release 1.0; 55,004 routed with tree, hold buffers and the ECO | r2; s8 |
| die area | at most 21,730 um2 | 21,729.6 um2 (173.448 x 125.280 um) | sign-off goals, s8 |
| throughput | 4,600 cycles a block | 4,553 (testbench spacing), 4,545 from pair 0 to `irq` | bench, workload run, s8 |
| latency L | 554 cycles | 551 | `make eco-latency`, s8 |
| SLVT share | 32% of cells | 10.7% | `make eco-slvt`, s8 |
| idle standard-cell power | 12% of full load | 3.10% (0.948 of 30.6 mW, TT, extracted) | `make eco-power-ratio`, s8 |
| clock-gated clk_core flops | 95% | 99.1% | `make eco-slvt`, s8 |
| static IR drop | 2.5% per rail | 1.06% (7.4 mV) | sign-off, s8 |
| power, full load | | 68.0 mW (TT, each SRAM counted at 2 mW) | sign-off, s8 |
| starting utilization, outline | 54%, 1.4:1 | 53.9%, 1.398 | `make eco-check-floorplan`, s8 |
| DRC, LVS, routing | no error | 0 | sign-off, s8 |
| scan chains | 8, none mixing clocks | 7 clk_core chains of 1,479 and one of 1,483, 142 clk_fab flops, flush passes | `make eco-scan-flush`, s8 |
| final netlist equal to RTL | proved | equal to the resynthesized patched RTL (sign-off equiv); our one-step proof against the patched RTL undecided (open) | s8 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 in the release run (28 of 30 in e2, which counts the gate watch) | sign-off, s8; e2 |
| bridge at any clock ratio | no stale or lost access | proved on two free clocks with free resets; the bench's fabric-reset sweeps pass, and fail on release 1.0 (e0) where clk_core changes speed (no fixed ratio failed there) | `make bridge-proof`; bench |
| hand-off views | read alone, agree with sign-off | every constraints view gives sign-off's worst setup and hold slack of its mode and corner within 0.05 ps; slow view's clk_core minimum period 785.8 ps | `make eco-views`, s8 |

Release 1.0 against release 1.1, both from run s8 (release 1.0's figures
equal s7's):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| cells added, removed, moved, resized | | 164, 101, 0, 0 (goals: at most 176, 150, 0, 0) |
| nets rerouted | | 410 (goal: at most 502) |
| setup, func SS / TT / FF | +28.0 / +236 / +296 ps | +28.0 / +238 / +296 ps |
| hold, func SS / TT / FF | +24.8 / +16.1 / +9.9 ps | +24.8 / +16.1 / +9.7 ps |
| setup, shift SS / TT / FF | +576 / +659 / +703 ps | +553 / +640 / +690 ps |
| hold, shift SS / TT / FF | +24.8 / +16.1 / +9.9 ps | +24.8 / +16.1 / +9.7 ps |
| power, full load (TT) | 68.0 mW | 68.0 mW |
| static IR drop | 1.06% (7.40 mV) | 1.06% (7.40 mV) |

What rests on estimates: every path through a macro is timed with the
typical-only macro views derated by 10%, and so are the timing views' arcs
through them; the macros' power is counted at 2 mW each at sign-off; the
macros are black boxes in the GDS (the platform has no layout for them) and
ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins. This
block is flat, so there is no hierarchy to time flat.

Open points:

* Top-level acceptance of the abstract is outstanding.
* Our own proof of release 1.1's final netlist against the patched RTL ends
  INCONCLUSIVE (no relation between the registers found in 1,800 s), with the
  patched synthesis's hints, with release 1.0's, and with both resets named.
  It is listed in `tb/pending`. Sign-off's equiv proves the netlist equal
  to the resynthesized patched RTL, and its rtl check compares it with the
  patched RTL, 1,380 of 32,487 points by 20,000 random cycles.
* After a core reset with no access in flight, at clk_fab below about a
  sixteenth of clk_core, the fabric may not see the core's reset level, and
  `CORE_RESET_SEEN` then stays clear (interface, Resets). No access is lost
  or carried out twice.
* A `FAB_STATUS` read in the first two cycles after a fabric reset with the
  core held in reset is specified but not tested.
* The bridge proof has no progress property; the bench's watchdog stands in.
* The DRC deck runs on 47 of the die's 234 windows a draw. Eleven draws of
  release 1.0 (s3 and d1 to d10, `runs/drc_coverage.rst`) reached 176
  windows; 58 windows, 24.8% of the die, were reached by none, 33 of them
  mostly standard cells. The release 1.1 runs drew their own windows.
* Mutants: the draw is not always decided in time by the command's short
  proof, so its result varies between runs. The release runs read 26 of 30
  and 19 of 20 in control logic for release 1.0 (s7 and s8) and 27 of 30
  and 20 of 20 for release 1.1 (s8; survivors 0, 1 and 25). Of the survivors
  of release 1.0's draws, five are proved and four are argued from the RTL
  only (`runs/mutants.rst`, `make mutant-proofs`).
* The gate-closing check runs only on the RTL, in a second build of the
  bench that sign-off does not count at a release.
* The 18-bit clamp of the cross operand cannot act for any feedback spectrum
  the FFT produces (specification, Bins and spectra); its negative branch is
  the one uncovered branch.
* clk_fab is timed at 2,441.4 ps (three clk_core periods), tighter than its
  2,500 ps, because the timer needs a common period to bound the crossings.
* The layout tool's timer gives the worst path 25 ps less slack than
  sign-off's on the same parasitics (Tools, Hand-off views).
  The flow still closes on it, which leaves margin; the hand-off views are
  written and checked by sign-off's timer.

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
The integration notes list every file with the run
and commit it comes from, and what a top integrator needs beyond them.

The ten worst setup and hold endpoints, with what limits them and what to
try first for a faster clock, are in `runs/signoff.rst` (Worst paths).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, release note, design review, pictures |
| `rtl/` | Verilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | top-level testbench and our macro simulation models |
| `tests/` | unit benches, generated cases (`tests/cases/`), bad inputs of our own checks, power and reset benches |
| `constraints/` | the SDC for both modes |
| `flow/` | floorplan, macro, pin, power-grid, scan, placement, clock-tree, routing, hold-repair ECO and final scripts of release 1.0 |
| `eco/` | release 1.1: the patches of the RTL, testbench and constraints, and the scripts of the functional ECO on release 1.0's routed database |
| `scripts/` | own checks (gating, SLVT, latency, floorplan, scan flush, power ratio, views), DRC window and worst-path listings, view manifest |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table (`runs.csv`), run records and the sign-off excerpt |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the model's
self-test, our own checks on their bad inputs, `signoff run --only
lock,design,bench,coverage,mutants` for release 1.0 (which also runs the
bench's second build with the gate watch) and `--only design,bench` for
release 1.1 on its patched sources, the four-state reset check, the latency
probe, the flow through placement with its checks, the equivalence proof of
the placed netlist, `signoff run --early` on the placed DEF, and the gating
and SLVT checks on the placed netlist. From a fresh clone of `d580575`, with
an empty HOME and no other environment than PATH, it passed 10 of 10 steps
in 13.6 minutes here (and at `bafa1ac` in 16.5, beside the release run).

`make final` builds release 1.0 from RTL to GDS under `build/dpd_lse/`
(about seven minutes on four threads) and `make eco-layout` builds release
1.1 from it under `build/eco/` (about three more). `make signoff` builds
both and runs, for each in turn, the whole sign-off and our own checks side
by side. `make release` runs `make signoff` with the release bars, then
builds release 1.1's hand-over set with `make eco-views` and shows its checks
failing on damaged copies (`make eco-check-views-test`); `make views` builds
release 1.0's. Run s8 took 108 minutes up to its last step. `make bridge-proof` runs
the two-clock proof of the bridge, and `make mutant-proofs` the proofs of
the surviving mutants. The tools, their versions and which step each runs
are listed in `tools/README.rst`. The project needs the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
