Integration notes
=================

These notes are for the owner of the level above ``dpd_lse``. The ports and
registers are specified in the dpd_lse interface; the hand-off views are
built by ``make views`` into ``build/views/``.

Views
-----

=====================  =====================================================
view                   content
=====================  =====================================================
``dpd_lse.gds``        routed layout; the eight SRAMs are empty boxes, as
                       the platform has no layout for them
``dpd_lse.lef``        abstract: pins, obstructions on M1 to M7, supply
                       pins on the M7 straps
``dpd_lse_SS.lib``     timing view at the slow corner, one session each,
``dpd_lse_TT.lib``     written without the port driving cell so that the
``dpd_lse_FF.lib``     top's own drivers count once
``dpd_lse.v``          final netlist with scan chains
``dpd_lse.spef``       extracted parasitics of the final layout
``dpd_lse.sdc``        the constraints as signed off, both modes
=====================  =====================================================

The timing views are written from sign-off's extracted parasitics of each
corner when a sign-off run has left them, so that they agree with the
signed-off timing; the slow view then gives clk_core a minimum period of
810.5 ps. Paths through the SRAMs rest on typical-only views derated by 10%,
so the timing views are estimates on those arcs. The constraints file sources
the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the port
budgets, so reading it needs that helper or an equivalent
``at_mean_arrival``.

Placement at the top
--------------------

The die is 173.448 x 125.280 um, long side east-west, and is meant to be
placed unflipped. The capture streams enter on the west edge (the DFE is the
west neighbour), AHB-Lite, ``irq``, scan, clocks and resets on the north edge.
Signals use M1 to M7. M8 and M9 are free for the top's grid: the block's
supply pins are its M7 straps at a 5.4 um pitch, which the top should strap
over on M8.

Clocks and resets
-----------------

* ``clk_core`` (1228.8 MHz) has a mean insertion delay of 252 ps at the slow
  corner, with 22.5 ps of skew across its registers (sign-off, run s6). The
  top should balance its own clk_core registers against that latency, or time
  flat.
* ``clk_fab`` (400 MHz) is asynchronous to ``clk_core``. Every crossing sits in
  the register bridge and is bounded inside the block. The bridge's hold-off
  after a fabric reset needs at least three clk_core edges in every clk_fab
  cycle (3.07 at these frequencies), so clk_core must not run slower than
  three times clk_fab.
* ``rst_core_n`` and ``rst_fab_n`` must be asserted and released
  synchronously to their own clock by the reset controller. ``rst_fab_n`` is
  the AHB HRESETn and must reach the slave on the same edge as the master.
  Either domain can be reset alone (dpd_lse interface, Resets).

Port budgets
------------

================  ==========================================================
ports             budget
================  ==========================================================
``ref_*, fb_*``   330 ps input and output delay against clk_core
``h*, irq``       1.25 ns input and output delay against clk_fab
``rst_core_n``    330 ps against clk_core
``rst_fab_n``     1.25 ns against clk_fab
``scan_*``        1.0 ns against the 4 ns shift clock
================  ==========================================================

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output
with 4 fF of load. Delays count from the mean clock arrival at the block's
registers.

Power
-----

The workload of the testbench gives 68.0 mW with each SRAM counted at 2 mW
(sign-off, typical corner, run s6). Standard cells alone draw 30.6 mW under
load and 0.94 mW with the engine stopped (``make power-ratio``, run s6). The
block's own static IR drop is 1.06% of the supply with its M7 straps fed as
block pins, so the top has 1.44% of the 2.5% budget left for its own grid.

Test
----

Eight scan chains: ``scan_in[0..6]`` to ``scan_out[0..6]`` hold 1,479
clk_core flops each, ``scan_in[7]`` to ``scan_out[7]`` 141 clk_fab flops.
Each chain inverts (odd length, SDFH flops with QN only). With ``scan_en``
high both clocks must run at 250 MHz; the SRAM enables are held low.

Software sequence
-----------------

1. Load the weight table: for each bin a, write ``WEIGHT_LO(a)`` then
   ``WEIGHT_HI(a)``.
2. Write ``BLOCKS``, ``BIN_OFFSET`` and ``SHIFT_SCHED``, enable ``DONE`` in
   ``IRQ_ENABLE``.
3. Write 1 to ``START``. The streams may already be running.
4. On ``irq``, read ``IRQ_STATUS``, clear it, and read the ``SUM_*``
   registers of the E entries.

A run of eight blocks takes about 36,400 clk_core cycles (30 us) with the
streams running. While it runs, accesses to the weight table and the sums
complete with ERROR.
