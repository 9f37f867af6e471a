Placement of the first RTL
==========================

These runs take the block through synthesis, floorplan, scan insertion and placement at
813.8 ps. Timing is at the slow corner with placement parasitics, ideal clocks, 5% derates
and the locked uncertainties, so it carries no clock skew yet.

Cell choice
-----------

On the stand-in top used before the RTL existed, synthesis picked SLVT wherever it saved a
little time, and placement repair pushed the share to 31.9% of cells (run p1), just under
the 32% cap. Synthesis now prices an SLVT cell 25% above its LVT and RVT twins, which
brought the share to 29.2% on the stand-in (p2) and to 8.5 to 11.8% on the RTL.

Run p3 showed INVxp33 cells in the placed netlist. The flow's floorplan and post-placement
repair steps never read the dont-use list, so they chose cells the platform bars. The list
now lives in ``flow/config.mk`` and a hook applies it before each repair (p4).

Crossings
---------

The early sign-off run on p4 found seven of the ten crossing exceptions matching no path.
The timer finds no common period for 813.8 ps and 2500 ps, and the exceptions named their
endpoints through ``-through`` pins, which the path search did not follow for the fab-side
synchronizers. clk_fab is now timed at three clk_core periods (2441.4 ps), and each bound
names its capturing pins with ``-to``, split by the capturing clock (p5). The early run then
passes lock, placement, sdc, constrained and exceptions.

============  =========  =========
figure        p4         p5
============  =========  =========
setup WNS     23.9 ps    25.6 ps
hold WNS      1.5 ps     1.6 ps
cells         47,023     46,687
SLVT share    8.5%       9.9%
exceptions    3 of 10    10 of 10
============  =========  =========

Deepest logic
-------------

In p6, 321 endpoints receive data later than 685 ps after the clock edge, which is about
600 ps of logic behind the scan flop's clock-to-output. They sit in three units::

  u_basis  25.3 ps  u_basis.g_floor_re[2] -> u_basis.cube_re_low[17]              arrival 739.2 ps,  54 ends
  u_lane   25.6 ps  u_lane.first_7[0] -> u_lane.product_rr_low[21]                arrival 720.9 ps, 117 ends
  u_fft    29.2 ps  u_fft.u_twiddle3.w_im[10] -> u_fft.u_twiddle3.im_im_high[22]   arrival 715.8 ps, 150 ends

Each is one partial product of a split multiplier, a 16 by 9 bit product in one stage. They
meet at placement, but the clock tree will take the skew and the derated uncommon clock path
out of the 25 to 29 ps that remain.

Equivalence
-----------

The first check of the placed netlist ended inconclusive after its 1,800 s budget, with 6,670
registers unpaired. The reference holds x where the RTL leaves values open (an index past
the end in the spectra store and the Gram lane), and the job compared them strictly. With
``golden_x: dont_care``, which the reference's findings call for, and ``clock_gates:
as_enables``, which the synthesis hints ask for, the placed netlist of p6 was proved equal
to the RTL in about a minute, with scan_en held at 0. The same job on a copy of that netlist
with one inverter replaced by a buffer ends NOT-EQUIVALENT.

Later RTL
---------

Run p7 took the RTL with 10,494 flops (a fifth basis datapath). The core grew to
169.1 x 121.0 um at 53.9% start utilization, setup WNS fell to 17.7 ps with the same three
units at the top (u_basis 17.7 ps, u_fft 21.2 ps, u_lane 21.3 ps, 523 endpoints after
685 ps), hold WNS is 5.2 ps and SLVT 7.5%. The placed netlist is again proved equal to the RTL.

Not checked
-----------

Clock tree, routing, hold at the fast corner after the tree, and the full sign-off run are
later steps.
