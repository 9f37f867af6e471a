Run t1: release 1.1's RTL at 678.17 ps
======================================

Before any RTL change we took release 1.1's sources unchanged through the
grade's flow: the grade's constraints (clk_core at 678.17 ps, clk_fab timed
at three clk_core periods, 5% OCV, 25 ps setup uncertainty), scan flops,
the RTL and leaf clock gates, SLVT free up to the cap, and the outline
sized from this netlist at 54% and 1.4:1 (core 170.964 x 123.120 um,
53.55%). The run went on through the clock tree and routing to learn how
much the tree and the wires take at this clock. The sign-off run was
``signoff run signoff/dpd_lse_1475.toml --only slack,clocks,electrical`` on
its final layout.

==============================  ==========  ==========  =========  ============
stage                           setup WNS   setup TNS   hold WNS   cells, SLVT
==============================  ==========  ==========  =========  ============
synthesis (estimate)            -626.8 ps                          51,679
placed, ideal clocks            -26.9 ps    -2,159 ps   +4.0 ps    57,310, 14.2%
clock tree, placement wires     -54.3 ps    -14,866 ps  +2.0 ps    57,938, 13.4%
global route                    -25.3 ps    -607 ps     +6.4 ps    58,885, 15.3%
routed and extracted            -10.3 ps    -254 ps     +9.8 ps    59,025, 15.3%
sign-off, SS func               -4.2 ps     -9.7 ps     +9.7 ps    5 of 22,429 ends
==============================  ==========  ==========  =========  ============

The synthesis estimate counts ideal clocks, wires by fan-out and no
repair. Sign-off's hold figure is the worst over both modes at FF; its
clock checks (tree, slew, port skew) and electrical checks passed. Global routing had one track of overflow on one gcell edge, and the
router left no violation.

Failing endpoints at placement
------------------------------

``make grade-place-endpoints`` lists every setup endpoint under 0 ps, and
``scripts/endpoint_classes.py`` groups them by register bank. All 243 are
first stages of split multipliers, where one stage recodes the multiplier
operand, reduces the partial products and adds them:

=====================================  =========  =======  ======================================
class                                  endpoints  worst    start
=====================================  =========  =======  ======================================
twiddle products, multipliers 1 to 4   88         -26.9    coefficient register ``w_re``, ``w_im``
twiddle full sum                       2          -8.4     half sum ``imag_high``
Gram lane weighted operands            41         -25.6    weights, second spectrum operand
Gram lane conjugate products           29         -16.7    first spectrum operand
basis squares                          10         -22.3    ``u_capture.sample_re``, ``sample_im``
basis cubes                            34         -23.1    ``g_floor_re``, ``g_floor_im``
basis fifth-order products             39         -21.7    ``h_floor_re``, ``g_floor_square``
=====================================  =========  =======  ======================================

None of the butterflies, delay lines, sums, capture handshake, register
file or gate enables fails at placement once repaired; the plan's first
reading of release 1.0's sign-off timing had counted them among the 1,880
endpoints under 135.6 ps, before any repair at the new clock.

The repair reached 14.2% SLVT at placement and 15.3% after routing, and
added 5,600 cells to synthesis's 51,679 at placement and 7,300 by the end,
3,355 of them hold buffers.

Diagnosis
---------

The tree puts the unit gates 56 to 118 ps below the port and the registers
about 240 ps below it, with 6 to 14 ps of skew inside each gated group, so
a path between units loses up to about 25 ps more than one inside a unit.
The worst signed-off path, ``u_fft.u_twiddle3.w_re[9]`` to ``re_re_high[15]``,
is a product stage, as at placement. The flow's own timer reads the routed
design 6 ps worse than sign-off here.

Decision
--------

Release 1.1's RTL misses by 4.2 ps at sign-off, and only in product stages.
We change those stages in the RTL (specification, Release 2.0), the product
stages first, so that the grade closes with margin and with less SLVT and
fewer repair cells than this run needs. The tree step also had to take two
chains of repair buffers off the unit gate enables of the sums and weights
before it could move the enable registers beside their gates.
