Integration notes
=================

These notes are for the owner of the level above ``dpd_lse``. The ports and
registers are specified in the dpd_lse interface; the hand-off views are
built by ``make views`` into ``build/views/``.

Hand-over set
-------------

``make views`` builds the hand-over set into ``build/views/`` from the last
whole sign-off run, and only if that run passed on this very layout: its
verdict must be PASS with no check left out, and the SHA-256 of
``final.def`` and ``final.gds`` must equal the ones it judged
(``scripts/signed_off.py``). With ``RELEASE=1`` the run must have been a
release run. Nothing falls back to the flow's own extraction or constraints.
The set of release 1.1 is built the same way by ``make eco-views`` into
``build/eco/views/``, from the whole sign-off run of the ECO's configuration
on release 1.1's layout. It comes from run s8, ``make release`` from a fresh
clone of commit ``bafa1ac``, and has the files of the table below under the
same names. Its netlist is proved equal to the resynthesized patched RTL by
sign-off's equiv; our own one-step proof against the patched RTL is open.
The table gives the sources of release 1.0's set, run s7 from a fresh clone
of commit ``da36725`` (Whole sign-off runs on the routed design, Release
1.0); a top should take release 1.1's.

========================  ======================================================  ==========================================
file                      content                                                 made by, from
========================  ======================================================  ==========================================
``dpd_lse.gds``           routed layout; the eight SRAMs are empty boxes, as the  flow at ``da36725``, judged by s7
                          platform has no layout for them
``dpd_lse.lef``           abstract: pins, obstructions on M1 to M7, supply pins   written from ``final.odb``, s7 at ``da36725``
                          on the M7 straps
``dpd_lse.v``             final netlist with the scan chains, without taps and    flow at ``da36725``; proved equal to the RTL
                          fill                                                    with scan held off in s7's own checks
``dpd_lse_func_SS.sdc``   constraints of the functional mode, one file a corner   s7's constraints, read on the routed block
``dpd_lse_func_TT.sdc``   (see Constraints views)                                 at the corner by sign-off's timer
``dpd_lse_func_FF.sdc``
``dpd_lse_shift_SS.sdc``  constraints of the shift mode, one file a corner        as above
``dpd_lse_shift_TT.sdc``
``dpd_lse_shift_FF.sdc``
``dpd_lse_SS.lib``        timing model at the corner, functional mode, with the   sign-off's timer on s7's parasitics, one
``dpd_lse_TT.lib``        minimum period of each clock (see Timing views)         session a corner
``dpd_lse_FF.lib``
``dpd_lse_SS.spef``       parasitics that sign-off extracted, one file a corner   s7's extraction
``dpd_lse_TT.spef``       (the three are the same file: sign-off extracts once
``dpd_lse_FF.spef``       with the kit's one rule set and times every corner
                          on it)
``dpd_lse_figures.txt``   latency L, power at full load and idle, clock latency   s7's figures; latency probe and power
                          and skew, IR drop, worst slacks of each mode and        simulation of the routed netlist at
                          corner                                                  ``da36725``
``dpd_lse_clones.rst``    register clone record (no register was cloned)          the Register clones record at
                                                                                  ``da36725``
``MANIFEST.txt``          each file's size and SHA-256, the sign-off run and      ``scripts/views_manifest.py``
                          the commit
========================  ======================================================  ==========================================

``make check-views`` checks the set: the abstract against the netlist's
ports and the die, each Liberty view read by a timer with every port, clock
and arc present, the parasitics' headers, each constraints view's clocks,
uncertainties, derates, case values, crossing bounds and port delays, each
constraints view read alone (below), and the manifest's hashes. Its damaged
copies in ``tests/cases/check_views`` each make it fail
(``make check-views-test``).

Constraints views
~~~~~~~~~~~~~~~~~

Each file is the project's constraints as sign-off's timer holds them after
reading them on the routed block, written by that timer: both clocks with
their periods, uncertainties and propagated latency, the 5% early and late
derates on cells and nets and 10% on the SRAMs, the case value of
``scan_en``, the driving cell and load of every port, the port delays as
numbers, and the crossing bounds (``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``) with the pins they end at. Nothing in them is
sourced or computed. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries; read the kit's libraries first. The reason for each
exception is written beside it in the project's constraints.

The port delays count from a reference pin, the clock pin of the register
whose clock arrival lies nearest the mean arrival of the domain's registers
at that corner, as sign-off timed them. That register differs from corner to
corner, which is why there is one file a mode and corner; the files of a
mode differ only in the reference pins. Read alone in a fresh timer session
with the hand-off netlist and parasitics, each gives sign-off's worst setup
and hold slack of its mode and corner to within 0.05 ps (``make
check-views``).

Timing views
~~~~~~~~~~~~

The Liberty views are written by the same timer as sign-off's, from
sign-off's parasitics, one corner a session (with several corners loaded, a
fast view takes the slow clock-to-output and hides hold misses at the top),
and from the constraints without their ``set_driving_cell`` lines, so that
the top's own drivers count once. Paths through the SRAMs rest on
typical-only views derated by 10%, so the arcs that pass through an SRAM are
estimates at every corner.

Each clock pin carries a minimum period: the shortest period at which the
paths between that clock's own registers still meet setup at the corner,
counting clock-to-Q, the data path and the setup time, the 5% derates (10%
on the SRAMs), the credit for the clock path they share, and the 25 ps setup
uncertainty of the constraints. Paths to and from ports are left out, since
the port arcs hold them. At SS, clk_core's minimum period is 785.8 ps:
813.8 ps less sign-off's worst setup slack of 28.0 ps, whose path is a
partial-product stage of a twiddle multiplier. A top that budgets its own
uncertainty should compare its period less that uncertainty with 760.8 ps
(785.8 less the 25 ps already counted). The earlier views of the layout
tool's own timer gave 810.5 ps on sign-off's parasitics and 816.3 ps on the
flow's: that timer computes this block up to 25 ps slower than sign-off's
(Tools, Hand-off views), so those numbers no longer describe
the signed-off block.

Release 2.0
-----------

Release 2.0 is the 1474.56 MHz grade of the block, with release 1.1's
function, ports, register map and reset behaviour. ``make grade-views``
builds its hand-over set into ``build/grade/views/`` in the same way and
under the same file names as the table above, from the whole sign-off run
of ``signoff/dpd_lse_1475.toml`` on its layout. It is not a drop-in for
release 1.1:

* The die is 184.248 x 131.760 um (release 1.1: 173.448 x 125.280 um),
  with the same edges, pin order and macro arrangement. The core sits
  2.16 um inside the die on every side, as before.
* The stream pins sit on the west edge from 15.12 um above the capture
  buffer to two thirds of the die height, so they start higher than in
  release 1.1; the north-edge pins keep their order at the same fractions
  of the die width, so their coordinates scale with it.
* clk_core runs at 678.17 ps. Its mean insertion delay is 232 ps at the
  slow corner with 26.3 ps of skew across its registers (sign-off). The
  constraints views time clk_fab at 2,034.5 ps (three clk_core periods),
  for the reason given under Constraints views.
* The Liberty views carry the grade's minimum periods. At SS, clk_core's is
  653.0 ps (run s9): 678.17 ps less sign-off's worst slack between
  registers, 25.2 ps, at the basis generator's fifth-order high sum. The
  worst path of all, 22.1 ps, starts at ``fb_tvalid`` and is held by the
  port arcs, not by the minimum period. A top with its own uncertainty
  compares against 653.0 ps less the 25 ps already counted.
* The set comes from run s9, ``make release`` from a fresh clone of
  ``c40773e``, fast-forwarded to ``4e1bf1b`` before the views were checked
  (commits that change no build input).
* Power at full load is 80.6 mW at the typical corner with each SRAM at
  2 mW (release 1.1: 68.0 mW). Simulated on the routed netlist, the
  standard cells draw 42.5 mW under full load and 0.95 mW idle (2.24%).
* The block's own static IR drop is 7.58 mV, 1.08% of the supply, with its
  M7 pins as ideal sources, which leaves the top's grid 1.42% of the 2.5%
  budget. The M7 straps keep their width, spacing and 5.4 um pitch.
* Scan: seven clk_core chains of 1,820 and 1,821 flops and one clk_fab
  chain of 142 flops, under the same rules as below.

Release 2.1
-----------

Release 2.1 is the second spin of the 1474.56 MHz grade, with release
2.0's function, ports, register map, reset behaviour, clocks and budgets,
and less area and power. ``make r21-views`` builds its hand-over set into
``build/grade21/views/`` under the same file names, from the whole sign-off
run of ``signoff/dpd_lse_1475_r21.toml`` on its layout. It is not a drop-in
for release 2.0, so the top needs its abstract:

* The die is 175.176 x 127.440 um (release 2.0: 184.248 x 131.760 um),
  with the same edges, pin order and macro arrangement, the core 2.16 um
  inside the die on every side.
* The stream pins start 15.12 um above the capture buffer, as in release
  2.0; the north-edge pins keep their order at the same fractions of the
  die width.
* clk_core's mean insertion delay is 296 ps at the slow corner, with
  21.6 ps of skew across its registers (run g2), 64 ps more than release
  2.0's, because each gated branch of the tree now starts with a smaller
  buffer. A top that balances its own clk_core registers against the
  block must use release 2.1's figure.
* The timing views are written as release 2.0's, one corner a session.
  At SS, clk_core's minimum period is 652.8 ps (run g2's set): 678.17 ps
  less sign-off's worst slack between registers. The worst path of all,
  +21.5 ps, is held by the port arcs. A top with its own uncertainty
  compares against 652.8 ps less the 25 ps already counted.
* Power at full load is 74.8 mW at the typical corner (release 2.0:
  80.6 mW), of which the standard cells take 24.9 mW and the SRAMs 50.0 mW
  (below). Simulated on the routed netlist, the standard cells draw
  34.5 mW under full load and 1.02 mW idle (2.97%).
* The block's own static IR drop is 8.03 mV, 1.15% of the supply, which
  leaves the top's grid 1.35% of the 2.5% budget.
* Scan: six clk_core chains of 1,468 flops, one of 1,465 and one clk_fab
  chain of 142.
* The set comes from run s10, ``make release`` from a fresh clone of
  ``e8422bc``, fast-forwarded to ``c9f1f7b`` during the run (commits that
  change no build input of release 2.1); its figures equal those of the
  set built from run g2.

Releases 2.2 to 2.5
-------------------

Release 2.2 is release 2.1 with spare cells, and releases 2.3, 2.4 and 2.5
metal-only fixes on them. Release 2.5 supersedes releases 2.3 and 2.4. All
drop in for release 2.1: sign-off's ``[frozen]`` comparison proves their
ports, pin shapes, pin order and outline equal to release 2.1's final
layout (release 2.2, run k2) and to release 2.2's (releases 2.3 and 2.4).
Release 2.5's sign-off holds the same comparison against release 2.2, with
result PASS in release run s16. The top keeps release 2.1's placement, pin
access and power connection. ``make r22-views``, ``make r23-views``,
``make r24-views`` and ``make r25-views`` build their hand-over sets into
``build/grade22/views/`` to ``build/grade25/views/`` under the same file
names. What changes:

* The die stays 175.176 x 127.440 um (1.375:1) with the core 170.856 x
  123.120 um (1.388:1); the grade's 1.4:1 was met at the core.
* clk_core's mean insertion delay is 291.9 ps at SS with 21.5 ps of skew
  (release 2.1: 296.0 ps and 21.6 ps), and clk_fab's mean arrival 133.2 ps
  (132.5 ps). A top that balances its clk_core registers against the block
  takes the new figure.
* The timing views give clk_core a minimum period of 654.1 ps at SS
  (678.17 ps less the worst slack of +24.1 ps; release 2.1: 652.8 ps).
  Release 2.5's minimum period is 651.3 ps (+26.8 ps, run s16). Port arcs
  and the standalone constraints are written and checked as release 2.1's.
  Release 2.3's constraints add its new synchronizer's first stage
  (``spare16_core_flop_1/D``) to the crossing bounds, and releases 2.4's
  and 2.5's the same two (``spare15_fab_flop_1/D`` into clk_fab and
  ``spare16_core_flop_1/D`` into clk_core).
* Power at full load is 75.4 mW at TT (release 2.1: 74.8 mW), the 80 spare
  flops' clocks and their share of the tree. Simulated on the routed
  netlist, the standard cells draw 35.1 mW under full load and 1.33 mW
  idle (3.78%, against 2.97%), since the spare flops are clocked when the
  unit gates are closed.
* IR drop and the grid are release 2.1's (8.03 mV, 1.15%).
* Scan: the 80 spare flops are in the chains of their clock. Release 2.3's
  three new registers, release 2.4's eight and release 2.5's nine are
  among them and stay where they are in their chains, so the chains'
  lengths and order are release 2.2's.
* Releases 2.3 to 2.5 change the masks of M1, V1, M2, V2 and M3 only.
* Release 2.3's register behaviour differs from release 2.1's only in how
  long ``CORE_IN_RESET`` is seen after a core reset at a slow clk_fab
  (interface, Resets). At the specified clocks the level ends as before.
* Release 2.5 drops in for releases 2.1 to 2.4. It keeps
  ``CORE_IN_RESET`` up after every core reset until the fabric has taken
  it from a sample that follows the reset, so that every core reset sets
  ``CORE_RESET_SEEN`` at any ratio of the clocks (interface, Resets). At
  the specified clocks the level ends at R1 + 19 clk_core cycles, as in
  releases 2.2 and 2.3. It ends later only where clk_fab is slower than
  about a fifth of clk_core, or after a core reset that begins before the
  handshake of the one before has ended. After a core reset longer than
  about a clk_fab cycle, at clk_fab more than about 9 times slower than
  clk_core, it ends up to about 2 clk_fab cycles later than release 2.3's
  did (specification, Release 2.5). An access to the core window
  while ``CORE_IN_RESET`` is seen completes with ERROR.
* Release 2.5's handshake registers in the bridge (``port_seen``, ``ask``,
  ``one_change``, ``reset_shown`` and ``answer``, on spare flops
  ``spare14_core_flop_1``, ``spare15_core_flop_1`` to ``_3`` and
  ``spare16_fab_flop_1``) have no reset. In a four-state simulation of the
  netlist they start unknown and stay so, so give them, or every register
  without a reset, a start value of 0, 1 or random. Our own netlist runs
  start them at random values.

Placement at the top
--------------------

The die is 173.448 x 125.280 um, long side east-west, and is meant to be
placed unflipped. The capture streams enter on the west edge (the DFE is the
west neighbour), AHB-Lite, ``irq``, scan, clocks and resets on the north edge.
Signals use M1 to M7. M8 and M9 are free for the top's grid (Power grid,
below).

Clocks and resets
-----------------

* ``clk_core`` (1228.8 MHz) has a mean insertion delay of 252 ps at the slow
  corner, with 22.5 ps of skew across its registers (sign-off, run s7). The
  top should balance its own clk_core registers against that latency, or time
  flat.
* ``clk_fab`` (400 MHz) is asynchronous to ``clk_core``. Every crossing sits in
  the register bridge and is bounded inside the block. From release 1.1 the
  bridge needs no ratio between the two clocks. Release 1.0 needed clk_core
  to give at least three edges in every clk_fab cycle after a fabric reset,
  so a top that still uses release 1.0 must keep clk_core above three times
  clk_fab.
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

Sign-off's power at full load splits into standard cells and SRAMs as
below. The SRAM figures are estimates: their Liberty views are typical-only,
and sign-off adds 2 mW for each of the eight macros while it is enabled
(16 mW at full load), so the SRAMs take the larger part of every release's
figure. Release 2.1's recovery is in the standard cells alone; its SRAMs
are enabled in the same cycles as release 2.0's.

=======  ============  ===========  ===================  ============  ===========
release  clk_core      run          standard cells, mW   SRAMs, mW     total, mW
=======  ============  ===========  ===================  ============  ===========
1.0      1228.8 MHz    s9           22.79                45.21         68.00
1.1      1228.8 MHz    s9           22.80                45.21         68.01
2.0      1474.56 MHz   s9           30.68                49.95         80.64
2.1      1474.56 MHz   g2           24.86                49.97         74.83
2.2      1474.56 MHz   k2           25.44                49.97         75.41
2.3      1474.56 MHz   m3           25.44                49.97         75.41
2.4      1474.56 MHz   s15          25.28                49.95         75.23
2.5      1474.56 MHz   s16          25.29                49.96         75.25
=======  ============  ===========  ===================  ============  ===========

For release 1.0, figures of run s7 (``dpd_lse_figures.txt``). The workload of the testbench
gives 68.0 mW at the typical corner with each SRAM counted at 2 mW while
enabled (sign-off). Simulated on the routed netlist with extracted
parasitics (``make power-ratio``), the standard cells draw 30.6 mW under
full load and 0.94 mW with the engine stopped (3.06%); the SRAMs'
typical-only Liberty views give them 40.0 mW and 1.03 mW in the same
windows, an estimate that is not a sign-off figure.

Power grid
----------

The block's supply pins are its M7 straps, which run north-south over the
whole height of the die and reach its edges: VDD and VSS straps 0.544 um
wide, in pairs 0.128 um apart, one pair every 5.4 um. M8 and M9 are the
top's. The top's M8 straps run east-west, so each crosses every M7 strap of
its own net whatever their pitch, and the top should connect M8 to M7 at
each crossing. The block's own static IR drop is 7.4 mV, 1.06% of the
supply, with its M7 pins taken as ideal sources (sign-off, s7), so the top's
grid, from bumps to those pins, has the remaining 1.44% of the 2.5%
budget; the M8 pitch is the top's to choose for that share.

Test
----

Eight scan chains: ``scan_in[0..6]`` to ``scan_out[0..6]`` hold 1,479
clk_core flops each, ``scan_in[7]`` to ``scan_out[7]`` 141 clk_fab flops.
No chain mixes clocks. Each chain inverts (odd length, SDFH flops with QN
only). The rules the views hold the top to:

* With ``scan_en`` high (shift mode) both clocks run at 250 MHz (4 ns); the
  shift constraints time the chains at that period. ``scan_en`` opens every
  unit clock gate through its test input and holds the SRAM enables low.
* ``scan_en`` changes only while both clocks are stopped or run at the
  shift period; it is timed against clk_core, whose flops, gates and macro
  enables it mostly drives.
* A capture cycle (``scan_en`` low) is timed by the functional constraints.
* The scan inputs and outputs take 1.0 ns of the 4 ns shift period at the
  top's side of the ports.
* After a test, assert both resets before function resumes: scan leaves
  every register, the run state included, at whatever it shifted in.

Reset order
-----------

* At power-up, hold ``rst_core_n`` and ``rst_fab_n`` low while both clocks
  run; the core needs one clk_core edge of reset and stretches it to at
  least 16 cycles itself. Release them in either order, each synchronously
  to its own clock.
* After power-up ``CORE_RESET_SEEN`` is set (the core was in reset) and
  the weight table holds no defined value: clear the one and load the other
  before the first ``START``.
* Either domain can then be reset alone (dpd_lse interface, Resets).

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
