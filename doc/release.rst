Release 1.0
===========

Release 1.0 of ``dpd_lse`` is commit ``da36725`` with the hand-over set that
run s7 built from it. Every figure here is copied from s7's reports
(Whole sign-off runs on the routed design, Release 1.0).

What it contains
----------------

* The block: RTL (NUM_BASIS = 5), constraints for the functional and shift
  modes, and the flow that takes them to a routed ASAP7 layout of
  173.448 x 125.280 um with eight SRAM macros and 54,941 cells.
* Its sign-off: ``signoff run --release`` gave **SIGNOFF PASS** (29 checks)
  on that layout, with nothing pending, and every own check of the targets
  the command does not measure passed (11 of 11), the proof of the final
  netlist against the RTL among them.
* The hand-over set (Integration notes, Hand-over set): GDS, abstract,
  final netlist, constraints of each mode at SS, TT and FF, Liberty views and
  sign-off's parasitics at SS, TT and FF, the figures file (latency L,
  power at full load and idle), the register clone record and a manifest
  of SHA-256 sums, all built by ``make views`` from s7 and checked by
  ``make check-views``.

============================  =================  ======================================
figure                        limit              s7
============================  =================  ======================================
setup, SS, functional mode    no negative slack  +28.0 ps
hold, FF, both modes          no negative slack  +9.9 ps
clk_core insertion, skew                         252 ps mean, 22.5 ps
throughput                    4,600 cycles       4,553 cycles a block
latency L                     554 cycles         551 cycles
power, full load (TT)                            68.0 mW, each SRAM counted at 2 mW
idle standard-cell power      12% of full load   3.06%
static IR drop                2.5% per rail      1.06%
============================  =================  ======================================

How to rebuild it
-----------------

From a fresh clone of ``da36725``, with ``build`` a link to an empty folder::

   make release

runs the whole flow from the RTL, ``signoff run --release``, the final-netlist
proof and the own checks (``make signoff RELEASE=1``), then builds and checks
the hand-over set (``make views RELEASE=1``) and shows each check of the set
failing on its damaged copies (``make check-views-test``). It took 71 minutes on
four threads per step here (run s7). ``make views`` alone rebuilds the set
from the last whole sign-off run, and refuses to unless that run passed on
the layout in ``build``.

What rests on estimates
-----------------------

* Every path through an SRAM, and the SRAMs' power, rest on the platform's
  typical-only views (derated by 10% at every corner); the SRAMs are empty
  boxes in the GDS and are not compared by LVS.
* The Liberty views' SRAM arcs inherit that estimate.

What stays open
---------------

* The top level has not accepted the abstract, so the hand-over is not
  complete.
* Mutants: at the release the bench caught 26 of 30 and 19 of 20 in control
  logic (bars 26 and 14); the gate watch, which catches one more of each,
  runs in a second build of the bench that a release does not count. Of the
  survivors of the default draw and of seed 7, five are proved (three of
  them under stated environment assumptions, one only at the outputs its
  consumer reads; two of the proofs were added after 1.0 and change no
  file of the design) and four are argued from the RTL only.
* Eleven DRC draws have never reached 58 of the die's 234 windows (24.8%),
  33 of them mostly standard cells.
* clk_fab is timed at three clk_core periods (2,441.4 ps) instead of its
  2,500 ps, so that the timer can bound the crossings.
* The bridge's hold-off after a fabric reset needs at least three clk_core
  edges in each clk_fab cycle.
* The gate-closing watch runs on the RTL only and does not count at a
  release.
