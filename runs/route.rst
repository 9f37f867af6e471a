Clock tree, routing and sign-off
================================

These runs take the placed design of p7's RTL (10,494 flops) through the clock tree, global
and detailed routing, a hold ECO on the routed database and the GDS, and then through the
whole sign-off run. Every stage starts from the database that the one before it saved in
``build/dpd_lse``, with four threads; two builds of the same inputs gave the same figures.

Clock tree
----------

The tree is built by ``flow/cts.tcl`` from BUFx4 to BUFx16f cells in LVT, with a skew bound
of 30 ps and clock wires estimated at M5. The enable register of each unit gate is moved
beside its gate before the tree is built, and the macros' clock pins are taken off their gate
nets, so that the tree builder does not give the eight macros a tree of their own.

In the first try (c1, on the old floorplan) each macro clock pin was joined afterwards to the
register leaf net that passed nearest to it. The spectra macros then stood 18 to 20 um from
that net, and were clocked up to 90 ps after their own registers::

  clk_core   u_cg_store        486     107.2     258.7     264.9     322.7     64.0
  clk_core   macro u_store.u_spec0.u_mem/rclk           u_cg_store     late   353.4 ps, early   175.8 ps

A macro's clock pins load 25 to 50 fF. Each macro now gets a BUFx12f leaf buffer of its own
beside its clock pins, fed from the net that feeds the nearest register leaf buffer below its
unit gate (c2). The macros then lie within 40 ps of their registers' mean, and the hold repair
needed 1,400 buffers where c1 needed 2,000. A hold buffer that the repair put in front of 18
mask pins of a spectra macro drove 90 fF with a slew of 685 ps, so the tree step runs the
design repair after the hold repair and tops up hold once more.

Global route
------------

The first global route (r1) stopped at pin access: 1,263 of the 1,461 signal pins of the eight
macros had no access point.

The macros' M4 pins meet the M4 tracks (0.048 um pitch) only where the macro's origin is a
multiple of that pitch, and the core edge at 1.08 um is half a pitch off it. The floorplan now
keeps a margin of 2.16 um, which is on the grid of both the rows and the M4 tracks, and rounds
the row count up to a multiple of eight, so that the north edge is on it too. The macros stay
flush with the core edges. The core is unchanged (448 rows), and the die grew to
173.4 x 125.3 um.

In r2 the first global routes overflowed 477 tracks on 297 edges, and the final routes none.
Repair on the global routes (setup to a 10 ps margin, hold to 10 ps at the fast corner) moved
SLVT from 8.0 to 10.7% of cells.

Detailed route, ECO and GDS
---------------------------

The router reached 0 violations after five iterations, in under a minute. ASAP7 has no
antenna rules, and check_antennas found nothing after global and detailed routing.

The first timing of the routed design read a hold miss of 5.1 ps on scan inputs. That figure
had no wires in it: the router's extraction reaches timing only once its SPEF is read back.
With the SPEF read, the routed design has 9.4 ps of hold. The ECO step repairs hold on the
extracted design to a 5 ps margin; it padded 121 ends that met hold narrowly with 78 buffers,
and the router wired the changed nets again with 0 violations.

The GDS leaves the fakeram and fakeregfile cells empty, since the platform has no layout
for them.

Sign-off
--------

The whole run took 21 minutes. Every check of timing, layout, DRC and LVS passes::

  PASS  slack        36 of 36 items passed, 396 s
  PASS  clocks       16 of 16 items passed, 1033 s
  PASS  routing      6 of 6 items passed, 705 s
  PASS  drc          3 of 3 items passed, 1020 s
  PASS  lvs          7 of 7 items passed, 528 s
  PASS  ir           2 of 2 items passed, 1266 s
  FAIL  structure    5 of 6 items passed, 87 s
  FAIL  crossings    7 of 8 items passed, 235 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL dpd_lse (not signed off): 26 passed; failed: structure, crossings, record

The two failures are not in the layout, and both now stand in ``signoff/pending``:

- structure: hburst and hprot are never read, as the interface specifies, but no allow entry
  says so.
- crossings: the core reset copy clears the second stage of the bridge's request
  synchronizer, and the crossing entry does not name it.

The record check failed because ``runs/signoff.csv`` had no row yet. A second whole run with
``--record`` wrote its 20 figures and gave the same results, with the two failures open::

  SIGNOFF OPEN dpd_lse (not signed off): 26 passed; open: structure, crossings

``runs/route_signoff.txt`` keeps that run's report lines.

================  ==========  ==========  ==========  ==========  ==========  ==========
figure            placed      cts         grt         route       eco         sign-off
================  ==========  ==========  ==========  ==========  ==========  ==========
setup WNS (ps)    16.1        18.9        18.5        22.5        22.5        28.0
hold WNS (ps)     5.7         10.0        10.1        9.4         9.9         9.9
parasitics        placement   placement   routes      extracted   extracted   extracted
cells             51,513      53,955      54,863      54,863      54,941      54,941
cell area (um2)   8,368.8     8,821.2     8,887.6     8,887.6     8,893.8     8,893.8
SLVT share        7.5%        8.0%        10.7%       10.7%       10.7%       10.7%
================  ==========  ==========  ==========  ==========  ==========  ==========

Placement timing has ideal clocks. Of the 54,941 placed cells sign-off counts 48,944 as logic,
against the 104,000 allowed. Its other figures: utilization 57.2%, 250,430 um of signal
wire on M2 to M7 and none on M8 or M9, 0 router and 0 DRC violations (19,948 markers in 12
rules that stock blocks break too are not judged), 68.7 mW with the macros counted at 2 mW
each, and a static drop of 7.5 mV (1.07%). Its clock figures: mean register latency 252 ps at the
slow corner, skew 22.5 ps, clock slew 26.5 ps, skew at the port registers 7.6 ps.

Clock of the routed design (late arrivals at the slow corner, flow extraction):

==============  =====  =========  ===========  ==========
unit gate       sinks  gate (ps)  mean (ps)    skew (ps)
==============  =====  =========  ===========  ==========
u_cg_fft        4801   91.9       269.0        9.0
u_cg_sums       2250   89.2       277.1        7.6
u_cg_lane       1046   94.2       275.3        8.7
u_cg_basis      920    144.5      269.6        4.5
u_cg_store      486    119.6      276.0        20.5
u_cg_capture    372    128.8      274.3        8.4
u_cg_csr        196    135.3      276.3        5.7
u_cg_weights    125    137.8      277.8        11.6
u_cg_seq        39     167.9      277.1        3.4
free            118    .          275.8        11.1
all clk_core    10353  .          272.3        24.8
clk_fab         141    .          129.6        4.5
==============  =====  =========  ===========  ==========

Not checked
-----------

The macro timing rests on typical-only views derated by 10%, so every path through a macro
is an estimate. Useful skew was not needed and was not used. The multiplier stages of the p8
trial were not taken through these stages.
