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

The routed design of run r2, rebuilt exactly in s6: a 169.1 x 121.0 um core in
a 173.4 x 125.3 um die, capture buffer in the south-west corner, FFT delay
lines and the weight table along the south edge, the spectra stack on the east
edge.

## Status

`make signoff` from a fresh clone of commit `8f267da`, with an empty
`build` folder, rebuilt the block from the RTL and gave **SIGNOFF PASS**
with the record check comparing every figure (run s6, `runs/signoff.rst`).
In the same run the final netlist was proved equal to the RTL and our own
checks of the targets that the command does not measure passed
(`runs/own_checks.rst`). Later commits change only documents and records.
The top-level owner has not yet taken the abstract, so the hand-over is not
complete.

The RTL and the outline are frozen (`runs/rtl_freeze.rst`). The rebuild is
exact: the final DEF of s6 is the one of run r2 byte for byte, and its GDS
differs only in the date fields. Every figure below comes from run s6 at
commit `8f267da` unless the source column names another run.

| target | limit | measured | source |
|---|---|---|---|
| setup, SS, functional mode | no negative slack | +28.0 ps | sign-off, s6 |
| setup, shift mode (250 MHz) | no negative slack | +576 ps | sign-off, s6 |
| hold, FF, both modes | no negative slack | +9.9 ps | sign-off, s6 |
| clock skew, clk_core | | 22.5 ps, 252 ps mean insertion | sign-off, s6 |
| placed cells | about 52,000 | 51,513 placed, 54,941 routed with tree and hold buffers | r2; s6 routed |
| die area | at most 21,730 um2 | 21,729.6 um2 (173.448 x 125.280 um) | sign-off goals, s6 |
| throughput | 4,600 cycles a block | 4,553 (testbench spacing), 4,545 from pair 0 to `irq` | bench, workload run, s6 |
| latency L | 554 cycles | 550, 551 with a held store write | `make latency`, s6 |
| SLVT share | 32% of cells | 10.7% | `make slvt`, s6 |
| idle standard-cell power | 12% of full load | 3.06% (0.937 of 30.6 mW, TT, extracted) | `make power-ratio`, s6 |
| clock-gated clk_core flops | 95% | 99.2% (85 of 10,353 free) | `make slvt`, s6 |
| static IR drop | 2.5% per rail | 1.06% (7.4 mV) | sign-off, s6 |
| starting utilization | 54% | 53.9% | `make check-floorplan`, s6 |
| outline | 1.4:1, long side east-west | 1.398 | `make check-floorplan`, s6 |
| DRC, LVS, routing | no error | 0 | sign-off, s6; four more DRC draws d1 to d4 |
| scan chains | 8, none mixing clocks | 7 x 1,479 clk_core flops, 141 clk_fab flops, flush passes | `make scan-flush`, s6 |
| final netlist equal to RTL | proved | EQUIVALENT, scan held off | `make equivalence-final`, s6 |

What rests on estimates: every path through a macro is timed with the
typical-only macro views derated by 10%, and the macros are black boxes in the
GDS (the platform has no layout for them). This block is flat, so there is no
hierarchy to time flat.

Open points, none of which fails a check:

* The DRC deck runs on 47 of the die's 234 windows a draw. Five draws
  (s3 and d1 to d4, `runs/drc_coverage.rst`) reached 138 windows; 96
  windows, 41% of the die, were reached by none, 69 of them mostly standard
  cells.
* Mutants: 27 of 30 and 20 of 20 in the default draw, 29 of 30 and 15 of 20
  with seed 7 (`runs/mutants.rst`). Of the survivors, three are proved
  equivalent (`make mutant-proofs`) and six are argued from the RTL only:
  the flush count after an abort, the reset value of `run_start`, `hrdata`
  during an ERROR response, the store's upper-half select, the lane's
  `fold_entry` load and the delay-line RAM enable in reset.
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
* The hand-off timing views (`make views`) read sign-off's extracted
  parasitics when a sign-off run has left them, and the slow view then gives
  clk_core a minimum period of 810.5 ps. With the flow's own extraction it
  gave 816.3 ps, 2.5 ps over the period, which sign-off's extraction does
  not show; the views are best written after `make signoff`.

The ten worst setup and hold endpoints, with what limits them and what to
try first for a faster clock, are in `runs/signoff.rst` (Worst paths).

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
| `scripts/` | own checks (gating, SLVT, latency, floorplan, scan flush, power ratio), DRC window and worst-path listings |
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
SLVT checks on the placed netlist. From a fresh clone of `ad56219`, with an
empty HOME, it passed 9 of 9 steps in 10 minutes here.

`make final` builds everything from RTL to GDS under `build/` (about six
minutes on four threads), and `make signoff` runs the whole sign-off on it,
proves the final netlist equal to the RTL and runs our own checks (46
minutes in all from a clean checkout). `make mutant-proofs` runs the
proofs of the surviving mutants. The tools, their versions and which step
each runs are listed in `tools/README.rst`. The project needs the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as
signed off.
