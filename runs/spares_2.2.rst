Spare cells of release 2.2
==========================

Release 2.2 is release 2.1's RTL, constraints, outline and flow with spare
cells added after global placement (specification, Release 2.2, Spare
plan). Two layouts were signed off: k1 with the first plan and k2 with the
plan as reviewed (design review rows K1 to K8). Both were built by ``make
r22-layout`` at 4 threads; the layout takes about 3 minutes.

Run k1: the first plan
----------------------

Twenty groups of 28 on a grid of 5 x 4 tiles, RVT gates, one clk_fab flop
in every group, and the spare flops of each group behind a closed spare
clock gate (enable tied low, test enable on ``scan_en``). Sign-off failed
two checks:

.. code-block:: text

   ERROR equiv        5 of 6 items passed
         error registers: 46 of 10465 registers' next states are undecided:
         spare00_core_flop_3, spare01_core_flop_3, spare02_core_flop_1, ...
   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 48 endpoints are unconstrained: scan_out[5],
         scan_out[7], u_basis.cube_im_low[15]$_DFF_P_/SI, ...

A flop behind a gate that never opens keeps its power-up state, so its next
state is its own and nothing decides it; the scan inputs it drives then had
no clock in either mode. A copy of k1's final DEF with each spare flop's
clock moved onto its gate's clock net passed sign-off's equivalence alone
(``--only equiv``, 50 s). Spare flops therefore hang on their clock's tree
in k2. The review of the plan found on k1 that RVT spare gates miss the
40 um reach (K1), that clk_fab spares across the core stretched the clk_fab
tree to 217.7 ps of mean latency at SS against 144.1 ps (K3), and that two
chains ended on spare flops (K4).

The first placement of k2 gave the fourth group of clk_fab spares to the
south-west corner, since only three groups were nearest to any clk_fab
flop and the ranking had no second key. Groups are now ranked by the count
and then by the distance to the clk_fab flops' centre; that placement was
stopped before the tree.

Run k2: the reviewed plan
-------------------------

Twenty-four groups of 22 on 6 x 4 tiles, LVT gates, RVT flops, and two
clk_fab flops and a clock gate in each of the four groups by the fabric
logic (groups 15, 16, 21 and 22), 540 cells. Sign-off passed 29 checks,
with ports, pins, pin order and outline equal to release 2.1's final
layout. ``make r22-spares`` on the final layout:

.. code-block:: text

   clk_fab flops: 142
   spares: 540 cells in 24 groups, 0 used by a fix, 75.3 um2
   function: 9193.7 um2 of cells, 51.02% of the rows; with the spares 51.44% (18020.5 um2 of rows)
   reach aoi21       34.0 um (worst point 2.2, 94.2)
   reach core_flop   30.9 um (worst point 86.8, 28.6)
   reach fab_flop    25.4 um (worst point 116.3, 124.1)
   reach fab_gate    27.8 um (worst point 116.3, 124.1)

Every kind lies within 34.0 um of every point of the rows (every fourth
row, 1 um apart), and every clk_fab flop within 27.8 um of the clk_fab
spares. The check fails on a copy of the layout without group 12 (a point
39.7 um from the nearest clk_core flop) and on one with a spare input cut
from its tie.

=============================  ===========  ===========
figure (sign-off)              2.1, s10     2.2, k2
=============================  ===========  ===========
placed cells                   57,109       58,209
cell area, um2                 9,123.2      9,269.1
  of which spares              0            75.3
utilization (sign-off)         56.76%       57.45%
power, mW                      74.83        75.41
  clock                        6.08         6.33
  sequential                   9.43         9.76
  combinational                9.34         9.34
  spare cells alone            0            0.133
setup slack (SS), ps           +21.5        +24.1
hold slack (FF), ps            +9.7         +9.6
clk_core latency (SS), ps      296.0        291.9
clk_core skew (SS), ps         21.6         21.5
clk_fab arrival (SS), ps       132.5        133.2
IR drop                        1.15%        1.15%
hold buffers                   3,330        3,940
=============================  ===========  ===========

The specification's 53.60% is the floorplan's figure, from the synthesized
netlist, by which the outline was sized; the rows' figures above come from
the final layout. The 0.58 mW more power is the clock of the 80 spare flops
and their share of the tree (clock and sequential power together 0.58 mW
up), while the spare cells' own figure in sign-off's power table is
0.133 mW. Of the 610 more hold buffers, 531 sit on scan paths (1,730
against 1,375 in chains of hold buffers and 1,238 against 1,062 at scan
inputs): release 2.2 stitches the chains again after the last global
placement, so neighbours in a chain lie closer and more shift paths need
hold delay. The other 79 are on data inputs (+59), macro inputs (+12) and
gates (+8). The table's hold-buffer counts are instances named ``hold*``
in the final DEF.

After run k2
------------

CI's check of the placed design then found 1,080 supply pins of the spare
cells on no supply net (``make r22-ci-place``, ``check_place: 1 failures``):
the spares are made after the floorplan's connection rules ran, and only
the final step connected them again, so k2's final layout was whole but
its placed database was not. The spares now get their supply pins at once.
The layout changes with that (234 more components in the final DEF, and
setup +21.8 ps in the flow's own timing against k2's +18.6 ps), so
release 2.2 and the ECO of release 2.3 on it are signed off again in the
release run (Release runs in the README).

Not checked
-----------

* A timed insertion of each spare kind at the 35 um reach on k2's layout.
  The insertions of review row K1 were on k1, in RVT at 30 and 40 um and in
  LVT between.
* The spares' share of the clock tree is not split out of the clock power.
