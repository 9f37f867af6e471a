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

The routed design of run r2: a 169.1 x 121.0 um core in a 173.4 x 125.3 um
die, capture buffer in the south-west corner, FFT delay lines and the weight
table along the south edge, the spectra stack on the east edge.

## Status

The whole sign-off run gives **SIGNOFF PASS** (run s3, `runs/signoff.rst`),
on the sources and configuration of commit `9962cd9` and the layout built
from them; later commits change only the documents, the make targets, the
view scripts and how the own checks pick their layout. Our own checks of
the targets that the command does not measure pass on the same layout
(`runs/own_checks.rst`). The top-level owner has not yet taken the
abstract, so the hand-over is not complete.

The RTL and the outline are frozen (`runs/rtl_freeze.rst`). Layout figures
come from run r2, whose layout has not changed since; the sign-off figures
from run s3, recorded in `runs/signoff.csv`. A clean rebuild of the flow from
a copy of the tree gave a byte-identical final DEF.

| target | limit | measured | source |
|---|---|---|---|
| setup, SS, functional mode | no negative slack | +28.0 ps | sign-off, s3 |
| setup, shift mode (250 MHz) | no negative slack | +576 ps | sign-off, s3 |
| hold, FF, both modes | no negative slack | +9.9 ps | sign-off, s3 |
| clock skew, clk_core | | 22.5 ps, 252 ps mean insertion | sign-off, s3 |
| placed cells | about 52,000 | 51,513 placed, 54,941 routed with tree and hold buffers | r2 |
| throughput | 4,600 cycles a block | 4,550 (testbench spacing), 4,542 to DONE | bench, workload run |
| latency L | 554 cycles | 550, 551 with a held store write | `make latency` |
| SLVT share | 32% of cells | 10.7% | `make slvt`, r2 |
| idle standard-cell power | 12% of full load | 3.06% (0.937 of 30.6 mW, TT, extracted) | `make power-ratio`, r2 |
| clock-gated clk_core flops | 95% | 99.2% (85 of 10,353 free) | `make slvt`, r2 |
| static IR drop | 2.5% per rail | 1.07% (7.5 mV) | sign-off, s3 |
| starting utilization | 54% | 53.9% | `make check-floorplan` |
| outline | 1.4:1, long side east-west | 1.398 | `make check-floorplan` |
| DRC, LVS, routing | no error | 0 | sign-off, s3 |
| scan chains | 8, none mixing clocks | 7 x 1,479 clk_core flops, 141 clk_fab flops, flush passes | `make scan-flush`, r2 |

What rests on estimates: every path through a macro is timed with the
typical-only macro views derated by 10%, and the macros are black boxes in the
GDS (the platform has no layout for them). This block is flat, so there is no
hierarchy to time flat.

Open points, none of which fails a check:

* Four mutants of the draw survive, at 26 of 30 caught (the bar): the
  sequencer's run-gate enable stuck at 1 costs only power, and three are
  equivalent over reachable states (a frame compare, the weight-table wait
  flag, and the flush count after an abort, whose stale counts the next block
  overwrites before they are read). No test at the ports can see them.
* The 18-bit clamp of the cross operand cannot act for any feedback spectrum
  the FFT produces (specification, Bins and spectra); its negative branch is
  the one uncovered branch.
* clk_fab is timed at 2,441.4 ps (three clk_core periods), tighter than its
  2,500 ps, because the timer needs a common period to bound the crossings.
* The hand-off timing views (`make views`) read sign-off's extracted
  parasitics when a sign-off run has left them, and the slow view then gives
  clk_core a minimum period of 810.5 ps. With the flow's own extraction it
  gave 816.3 ps, 2.5 ps over the period, which sign-off's extraction does
  not show; the views are best written after `make signoff`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, pictures |
| `rtl/` | Verilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | top-level testbench and our macro simulation models |
| `tests/` | unit benches, generated cases (`tests/cases/`), bad inputs of our own checks, power and reset benches |
| `constraints/` | the SDC for both modes |
| `flow/` | floorplan, macro, pin, power-grid, scan, placement, clock-tree, routing, ECO and final scripts |
| `scripts/` | own checks (gating, SLVT, latency, floorplan, scan flush, power ratio) |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table (`runs.csv`), run records and the sign-off excerpt |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the model's
self-test, our own checks on their bad inputs, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check, the latency
probe, the flow through placement with its checks, the equivalence proof of
the placed netlist, `signoff run --early` on the placed DEF, and the gating
and SLVT checks on the placed netlist. It took about 20 minutes here.

`make final` builds everything from RTL to GDS under `build/` (about six
minutes on four threads), and `make signoff` runs the whole sign-off on it,
followed by our own checks. The tools, their versions and which step each
runs are listed in `tools/README.rst`. The project needs the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.
