Runs t3 and t4: the grade's carry-save RTL
==========================================

With the flow of t2, the product stages of the multipliers were still the
worst at placement (+15 to +22 ps), and the repair reached 16.6% SLVT after
routing. The grade's RTL (specification, Release 2.0, Changes) keeps the
partial products of every product stage in carry-save form and gives each
selecting operand a register copy per product. Each unit was first placed
alone on release 1.1's RTL with t1's flow; then t3 took all four modules
(twiddle, basis generator, lane, sums) and t4 the twiddle and basis
generator only, both with t2's flow, to see what the lane's rewrite adds.
t3 and t4 had outlines sized before the core width was held on the track
grid (run record of t4 below); sign-off timed t2 and t3 with
``--only slack,clocks,electrical`` (and power and IR for t3).

===========================  ============  ============  ============
figure                       t2            t4            t3
===========================  ============  ============  ============
RTL                          release 1.1   twiddle,      all four
                                           basis
flops                        10,499        11,527        12,888
placed WNS                   +15.4 ps      +13.8 ps      +19.9 ps
routed WNS (flow's timer)    +19.2 ps      +21.9 ps      +27.8 ps
final cells                  57,672        58,357        62,107
final cell area              9,153 um2     9,534 um2     10,293 um2
SLVT, final                  16.6%         16.0%         6.2%
hold buffers                 3,243         2,948         2,635
sign-off setup, SS func      +23.5 ps                    +33.9 ps
sign-off power, TT           77.2 mW                     80.9 mW
===========================  ============  ============  ============

Each placement left its product stages within the repair's 10 ps margin
plus the synthesis estimate's error, whatever the logic depth: synthesis
sizes every adder to the time its estimate leaves, so the gain shows less
in the placed slack than in what the repair had to spend. With all four
modules, the worst endpoints at placement moved from the product stages to
the adders behind them (twiddle full sum +19.9 ps, lane fold +20.7 ps,
basis fifth-order high sum +26.0 ps), 222 endpoints were under +60 ps
(t2: 513 under +40 ps), and the repair needed a third of t2's SLVT share
and 600 fewer hold buffers. The lane's rewrite is what takes SLVT from 16%
to 6%; without it (t4) the lane's product stages still bound the repair.

We took all four modules: 10.4 ps more sign-off slack and 10 points less
SLVT, for 12% more cell area and 4.8% more power at full load. The core
grows with the cell area, since the outline is sized at 54% from the
grade's own netlist.

What failed on the way
----------------------

* t4's first outline, 3,219 sites wide, put the spectra stack's west edge a
  quarter of an M5 pitch off the position it has in release 1.0. The router
  left 915 violations on M4 along that pin edge (signal pins against the
  macros' own supply shapes, 0.05 um inside the edge), and extraction
  refused the layout. The floorplan now keeps the core width at 8n + 4
  sites, release 1.0's place on the site, M3 and M5 grids; t4 at 3,220
  sites routed with no violation.
* Rounding both sides of the outline up left the grade at 53.19% start
  utilization, outside the floorplan check's half point; the outline is
  now the one nearest 54% among the grid outlines next to the ideal one
  (53.96% in the freeze run).
* The signed-off mutant run could not build the bench on the first
  carry-save basis generator: its elaborated RTL had a constant on the
  left of an assignment, because one reading of the RTL kept the static
  locals of ``carry_save`` as one net driven from every call. Its functions
  are now automatic; synthesis gave the same netlist, byte for byte, and a
  scratch comparison of that reading against the RTL over 20,000 random
  cycles (not kept in the repository) found no difference. The signed-off
  mutant run then passed: 26 of 30 drawn over all modules and 20 of 20 in
  control logic by the design's own bench.
