# Dufourspitze-DPD: dpd_lse

`dpd_lse` is the sub-band least-squares estimator of a transmit predistorter.
It captures 512-sample blocks of the reference stream with the time-aligned
quarter-rate feedback, transforms the feedback and five basis functions of the
reference with one 512-point FFT, keeps 128 in-band bins of each spectrum and
folds weighted Gram and cross products into exact 48-bit sums over up to eight
blocks. Software loads the weight table, starts a run and reads the sums over
AHB-Lite. The block is hardened flat in ASAP7 at 1228.8 MHz with eight SRAM
macros.

![routed dpd_lse](doc/layout_small.png)

The routed design of run r2, rebuilt exactly in s6 and in the release run
s7: a 169.1 x 121.0 um core in a 173.4 x 125.3 um die, capture buffer in the
south-west corner, FFT delay lines and the weight table along the south
edge, the spectra stack on the east edge.

## Status: release 1.0

This is release 1.0; the release note is `doc/release.rst`. `make release`
from a fresh clone of commit `da36725`, with an empty `build` folder,
rebuilt the block from the RTL, gave **SIGNOFF PASS** with the release bars
(`signoff run --release`, 29 checks, nothing pending, the record check
comparing every figure) and passed all 11 of our own checks, the proof of
the final netlist against the RTL among them. It then built the hand-over
set from that run with `make views` and checked it, and each check of the
set failed on its damaged copies (run s7, recorded in `runs/signoff.rst`,
Release 1.0). Later commits change only documents, records and two new
proofs of surviving mutants, none of which touches the design or its
build. The top-level owner has not yet taken the abstract, so the
hand-over is not complete.

The RTL and the outline are frozen (`runs/rtl_freeze.rst`). The rebuild is
exact: the final DEF of s7 is the one of runs r2 and s6 byte for byte. Every
figure below comes from run s7 at commit `da36725` unless the source column
names another run; `runs/signoff.csv`, written by s5, was not recorded again,
since s7 moved no figure beyond the record check's tolerance.

| target | limit | measured | source |
|---|---|---|---|
| setup, SS, functional mode | no negative slack | +28.0 ps | sign-off, s7 |
| setup, shift mode (250 MHz) | no negative slack | +576 ps | sign-off, s7 |
| hold, FF, both modes | no negative slack | +9.9 ps | sign-off, s7 |
| clock skew, clk_core | | 22.5 ps, 252 ps mean insertion | sign-off, s7 |
| placed cells | about 52,000 | 51,513 placed, 54,941 routed with tree and hold buffers | r2; s7 routed |
| die area | at most 21,730 um2 | 21,729.6 um2 (173.448 x 125.280 um) | sign-off goals, s7 |
| throughput | 4,600 cycles a block | 4,553 (testbench spacing), 4,545 from pair 0 to `irq` | bench, workload run, s7 |
| latency L | 554 cycles | 550, 551 with a held store write | `make latency`, s7 |
| SLVT share | 32% of cells | 10.7% | `make slvt`, s7 |
| idle standard-cell power | 12% of full load | 3.06% (0.937 of 30.6 mW, TT, extracted) | `make power-ratio`, s7 |
| clock-gated clk_core flops | 95% | 99.2% (85 of 10,353 free) | `make slvt`, s7 |
| static IR drop | 2.5% per rail | 1.06% (7.4 mV) | sign-off, s7 |
| power, full load | | 68.0 mW (TT, each SRAM counted at 2 mW) | sign-off, s7 |
| starting utilization | 54% | 53.9% | `make check-floorplan`, s7 |
| outline | 1.4:1, long side east-west | 1.398 | `make check-floorplan`, s7 |
| DRC, LVS, routing | no error | 0 | sign-off, s7; ten more DRC draws d1 to d10 |
| scan chains | 8, none mixing clocks | 7 x 1,479 clk_core flops, 141 clk_fab flops, flush passes | `make scan-flush`, s7 |
| final netlist equal to RTL | proved | EQUIVALENT, scan held off | `make equivalence-final`, s7 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 at the release (27 and 20 with the gate watch, s6) | sign-off, s7 |
| hand-off views | read alone, agree with sign-off | every constraints view gives sign-off's worst setup and hold slack of its mode and corner within 0.05 ps; slow view's clk_core minimum period 785.8 ps | `make views`, s7 |

What rests on estimates: every path through a macro is timed with the
typical-only macro views derated by 10%, and so are the timing views' arcs
through them; the macros' power is counted at 2 mW each at sign-off; the
macros are black boxes in the GDS (the platform has no layout for them) and
ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins. This
block is flat, so there is no hierarchy to time flat.

Open points, none of which fails a check:

* Top-level acceptance of the abstract is outstanding.
* The DRC deck runs on 47 of the die's 234 windows a draw. Eleven draws
  (s3 and d1 to d10, `runs/drc_coverage.rst`) reached 176 windows; 58
  windows, 24.8% of the die, were reached by none, 33 of them mostly
  standard cells.
* Mutants: 27 of 30 and 20 of 20 in the default draw with the gate watch,
  26 of 30 and 19 of 20 without it, as a release counts them; 29 of 30 and
  15 of 20 with seed 7 (`runs/mutants.rst`). Of the survivors, four are
  proved equivalent and one is proved to change only a lane output that
  the sums ignore, three of them under stated environment assumptions
  (`make mutant-proofs`); four are argued from the RTL only: the flush
  count after an abort, `hrdata` during an ERROR response, the store's
  upper-half select and the delay-line RAM enable in reset.
* The gate-closing check runs only on the RTL, in a second build of the
  bench that sign-off does not count at a release.
* The bridge's hold-off after a fabric reset counts on at least three
  clk_core edges in each clk_fab cycle (3.07 at 1228.8 and 400 MHz), as the
  proof of one mutant showed; with a slower clk_core a stale acknowledge
  could complete an access.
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
| `flow/` | floorplan, macro, pin, power-grid, scan, placement, clock-tree, routing, ECO and final scripts |
| `scripts/` | own checks (gating, SLVT, latency, floorplan, scan flush, power ratio, views), DRC window and worst-path listings, view manifest |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table (`runs.csv`), run records and the sign-off excerpt |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the model's
self-test, our own checks on their bad inputs, `signoff run --only
lock,design,bench,coverage,mutants` (which also runs the bench's second
build with the gate watch), the four-state reset check, the latency probe,
the flow through placement with its checks, the equivalence proof of the
placed netlist, `signoff run --early` on the placed DEF, and the gating and
SLVT checks on the placed netlist. From a fresh clone of `da36725`, with an
empty HOME and no other environment than PATH, it passed 9 of 9 steps in
11.5 minutes here.

`make final` builds everything from RTL to GDS under `build/` (about six
minutes on four threads), and `make signoff` runs the whole sign-off on it,
proves the final netlist equal to the RTL and runs our own checks (46
minutes in all from a clean checkout). `make release` runs `make signoff`
with the release bars, then `make views` and `make check-views-test`
(71 minutes in all for run s7). `make mutant-proofs` runs the proofs of the
surviving mutants. The tools, their versions and which step each runs are
listed in `tools/README.rst`. The project needs the `signoff` command, which
is the project's sign-off: only its SIGNOFF PASS counts as signed off.
