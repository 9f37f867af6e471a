# Dufourspitze-DPD: dpd_lse

`dpd_lse` is the sub-band least-squares estimator of a transmit predistorter.
It captures 512-sample blocks of the reference stream with the time-aligned
quarter-rate feedback, transforms the feedback and five basis functions of the
reference with one 512-point FFT, keeps 128 in-band bins of each spectrum and
folds weighted Gram and cross products into exact 48-bit sums over up to eight
blocks. Software loads the weight table, starts a run and reads the sums over
AHB-Lite. The block is hardened flat in ASAP7 at 1228.8 MHz with eight SRAM
macros.

![placed dpd_lse](doc/placed.png)

The picture is the placed design of run p7 (169.1 x 121.0 um core; capture
buffer south-west, FFT delay lines and weight table along the south edge,
spectra stack on the east edge).

## Status

The design is **not signed off**. The RTL, testbench, model and the flow
through placement are in place; clock tree, routing, GDS and the whole
sign-off run are the open work. Figures below come from commit `1cc8633`
(NUM_BASIS = 5) unless the table says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| clk_core | 813.8 ps | placed WNS +17.7 ps, hold +5.2 ps (SS, ideal clocks) | run p7 |
| placed cells | about 52,000 | 51,431 | run p7 |
| throughput | 4,600 cycles a block | 4,550 (testbench spacing), 4,542 to DONE | workload run |
| latency L | 554 cycles | 550, 551 with a held store write | `make latency` |
| SLVT share | 32% of cells | 7.5% placed | run p7 |
| clock-gated clk_core flops | 95% | 99.1% synthesized | `scripts/check_gating.py` |
| starting utilization | 54% | 53.9% | run p7 |
| outline | 1.4:1, long side east-west | 1.398 | run p7 |
| idle power | 12% of full load | open | |
| static IR drop | 2.5% per rail | open | |
| timing at SS and FF, both modes | no negative slack | open (no routed design yet) | |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review |
| `rtl/` | Verilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `model/` | bit-exact reference model and the case generator |
| `tb/` | top-level testbench and our macro simulation models |
| `tests/` | unit benches, generated cases (`tests/cases/`), own checks' bad inputs |
| `constraints/` | the SDC for both modes |
| `flow/` | floorplan, macro, pin, power-grid, scan and placement scripts |
| `scripts/` | own checks (gating, SLVT, latency, floorplan, scan flush, power ratio) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the model's
self-test, our own checks on their bad inputs, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check, the latency
probe, the flow through placement with its checks, the equivalence proof of
the placed netlist and `signoff run --early` on the placed DEF.

`make place` builds synthesis, floorplan and placement under `build/`. The
tools, their versions and which step each runs are listed in
`tools/README.rst`. The project needs the `signoff` command, which is the
project's sign-off; only its SIGNOFF PASS counts as signed off.
