Release 2.3: core resets at a slow clk_fab
==========================================

Release 2.3 keeps ``CORE_IN_RESET`` up until the core has seen the fabric's
copy of it, so that every core reset sets ``CORE_RESET_SEEN`` at any ratio
of the clocks (specification, "Release 2.3: every core reset sets
CORE_RESET_SEEN"; interface, Resets). The bench patch of release 2.3
(``grade23/tb.patch``, applied after ``eco/tb.patch``) adds one run,
``+test=core_reset_slow``, that shows the case which releases 1.1 to 2.2
leave open. After the review of that section (design review, R10 to R13)
the run also checks the bound on when ``CORE_RESET_SEEN`` is set, what a
fabric reset leaves, and the 2-cycle minimum of the level, and it reports
the level's length. No existing run changes.

The run
-------

clk_core runs at 0.67817 ns, the grade's period, and the run sets the
clk_fab period to 64.5 clk_core periods (43.742 ns, +fab_ratio changes the
factor). A one-edge core reset and its 16-cycle stretch (about 11 ns) then
fall between two clk_fab edges. The run makes 85 core resets with no access
in flight, in this order:

* 10 one-edge resets with ``FAB_STATUS`` read in every clk_fab cycle across
  them, E0 at 10 places in the clk_fab cycle, the last two about 1 and 2
  clk_core cycles before the next clk_fab edge.
* 18 one-edge resets with a fabric reset of one clk_fab cycle whose first
  edge is the first to fourth clk_fab edge after E0 (offsets 1 to 4), or
  with a fabric reset of two cycles over E0 (offset 0). Offsets 0 to 2 are
  run at 4 places of E0 in the clk_fab cycle, offsets 3 and 4 at 3.
* 40 one-edge resets, each in its own clk_fab cycle at one of 40 clk_core
  edges in it.
* 8 pairs of one-edge resets, 2 to 39 clk_core edges apart, both before the
  clk_fab edge that follows the first.
* One reset held for 20 clk_fab cycles, with a W1C of ``CORE_RESET_SEEN``
  while ``CORE_IN_RESET`` reads 1.

The watched resets and the fabric resets come first, so that the bench's
first 40 printed errors show every kind of miss on an RTL that fails. After
each one-edge reset and each pair, a core-window access is taken at the
first or second clk_fab edge after the release, and after each fabric reset
at the first clk_fab edge after it ends. It is a write of ``BIN_OFFSET``, a
``START`` or a read of ``CONFIG`` in turn.

What the run checks
-------------------

* Bound (R11). After every reset without a fabric reset (59 of them),
  ``irq`` is sampled at the falling clk_fab edge after the first rising
  edge past E0 + 2 clk_core + 4 clk_fab cycles, and must be high.
  ``FAB_IRQ_ENABLE`` is set, and ``irq`` is registered from
  ``CORE_RESET_SEEN``, so it is high there if ``CORE_RESET_SEEN`` was set by
  the last clk_fab edge within the bound. The check uses only the port.
* Fabric resets (R10). ``CORE_IN_RESET`` rises only at the second clk_fab
  edge that samples the level, and the level rises after E0. A fabric reset
  over E0 or from the first or second clk_fab edge after E0 therefore comes
  before the fabric can have sampled the core reset, and ``FAB_STATUS`` must
  read ``CORE_RESET_SEEN`` within 40 reads after the fabric reset ends (12
  resets). From the third edge on, the fabric may already have sampled the
  core reset, either outcome is allowed, and the run only counts how often
  ``CORE_RESET_SEEN`` was set.
* Eventual set. ``FAB_STATUS`` is read until ``CORE_IN_RESET`` reads 0, and
  ``CORE_RESET_SEEN`` must then read 1, ``irq`` rise within 4 clk_fab
  cycles, and a W1C clear both.
* Level (R13). Read in every cycle, ``CORE_IN_RESET`` must read 1 in one
  stretch of at least 2 clk_fab cycles, and ``CORE_RESET_SEEN`` must read 1
  from the cycle after the first of them.
* The first access either ended ERROR and had no effect, or was carried out
  once with the core's answer. After a pair, ``FAB_STATUS`` must still read
  0 six clk_fab cycles after the W1C. In the held reset, ``FAB_STATUS`` must
  read 0x3 both before and after the W1C.

The summary line gives the shortest and longest ``CORE_IN_RESET`` seen in
the watched resets and, for the level's length (R12), the time from E0 to
the completion of the first read that returns ``CORE_IN_RESET`` 0, in
clk_fab and clk_core cycles. The length is reported, not checked, since the
specification gives it as "about".

Pass on release 2.3's RTL
-------------------------

On release 2.1's sources with ``grade23/rtl.patch`` and the bench patch
(``make r23-slow-reset``), the run passes::

  core_reset_slow: clk_core 0.67817 ns, clk_fab 43.7420 ns (64.50 times), 85 core resets, first accesses 30 OKAY and 36 ERROR, irq checked within the bound after 59, CORE_IN_RESET seen for 2 to 2 clk_fab cycles and first read 0 at 5.03 to 6.01 clk_fab cycles (324.5 to 387.5 clk_core cycles) after E0, fabric resets up to clk_fab edge 2 after E0 followed by CORE_RESET_SEEN in 12 of 12, later ones in 1 of 6 (not checked)
  4343 checks, 0 errors, test core_reset_slow, seed 13, end at 109880.188 ns
  BENCH PASS

To see how much of the bound the RTL uses, we ran two copies of the
patched bench with the bound shortened. At 2 clk_core + 3 clk_fab cycles
the run still passes. At 2 clk_core + 2 clk_fab cycles all 59 bound checks
fail, with ``irq`` low 3.35 to 3.48 clk_fab cycles after E0. The
simulated synchronizers resolve without delay, so the fourth clk_fab cycle
of the bound is the margin for one that resolves late.

The 12 runs of the grade's bench list (``grade23/design.json``) and
``core_reset_slow``, each with +period_ns=0.67817, pass with the patched
bench on release 2.3's RTL, both without the gate watch and with it and
+watch_gates (26 runs, 0 errors).

Failure on release 2.2's RTL
----------------------------

Release 2.2's RTL is release 2.1's. With the patched bench on it
(``make r22-slow-reset-fails``), the run fails with 106 errors in 4,159
checks. The make target now needs all four misses in the log. The table
counts every error, from a copy of the bench that prints more than 40:

==========================  ============  =================================================
resets                      failed        errors
==========================  ============  =================================================
read in every cycle         10 of 10      level under 2 cycles in all 10 (seen 0 cycles in
                                          7, 1 cycle in 3), late and not set in 7
fabric reset over E0        4 of 4        no ``CORE_RESET_SEEN`` after the fabric reset
fabric reset at edge 1, 2   8 of 8        no ``CORE_RESET_SEEN`` after the fabric reset
fabric reset at edge 3, 4   not checked   set in 0 of 6
one-edge resets             28 of 40      late and not set
pairs                       7 of 8        late and not set
held for 20 cycles          0 of 1
==========================  ============  =================================================

::

  ERROR at 3062.609 ns: core reset at 0.023 clk_fab periods, FAB_STATUS read every cycle: CORE_RESET_SEEN late, irq low 5.48 clk_fab cycles after E0, where it must show a set within 2 clk_core and 4 clk_fab cycles
  ERROR at 3062.609 ns: core reset at 0.023 clk_fab periods, FAB_STATUS read every cycle: CORE_IN_RESET read 1 in 0 clk_fab cycles of 0 stretches, expected one stretch of at least 2 cycles
  ERROR at 3193.835 ns: core reset at 0.023 clk_fab periods, FAB_STATUS read every cycle: CORE_RESET_SEEN not set, FAB_STATUS 0x00000000 once CORE_IN_RESET read 0
  ERROR at 23927.527 ns: core reset at 0.023 clk_fab periods within a fabric reset: no CORE_RESET_SEEN after the fabric reset, FAB_STATUS OKAY 0x00000000 after 40 reads
  core_reset_slow: clk_core 0.67817 ns, clk_fab 43.7420 ns (64.50 times), 85 core resets, first accesses 60 OKAY and 6 ERROR, irq checked within the bound after 59, CORE_IN_RESET seen for 1 to 1 clk_fab cycles and first read 0 at 4.03 to 4.19 clk_fab cycles (260.0 to 270.0 clk_core cycles) after E0, fabric resets up to clk_fab edge 2 after E0 followed by CORE_RESET_SEEN in 0 of 12, later ones in 0 of 6 (not checked)
  4159 checks, 106 errors, test core_reset_slow, seed 13, end at 169238.034 ns
  BENCH FAIL

On release 2.2 the bound check fails on exactly the resets that the
eventual check fails on, because each trial clears ``CORE_RESET_SEEN``
before the next reset, so no missed reset is hidden by a later one. The
shortened-bound copies above are what show the bound check failing on a
set that comes late.

Before and after
----------------

=====================  =========================  =========================
                       first version              this version
=====================  =========================  =========================
core resets            65                         85
release 2.3            3,498 checks, 0 errors     4,343 checks, 0 errors
release 2.2            3,441 checks, 46 errors    4,159 checks, 106 errors
simulated time (2.3)   74.4 us                    109.9 us
=====================  =========================  =========================

The first version's 4 fabric resets all came at the second clk_fab edge
after E0, with E0 early in the clk_fab cycle. They are now part of the
offsets above.

Damaged copies
--------------

``make r23-slow-reset-test`` first needs the run to pass on release 2.3 and
the must-fail case to hold on release 2.2. It then runs the must-fail case
on four damaged copies of the patched bench, each with one check made to
pass always, and the must-fail case rejects every one for the miss it no
longer shows:

* ``bench_no_seen_check``: ``CORE_RESET_SEEN not set``.
* ``bench_no_bound_check``: ``CORE_RESET_SEEN late``.
* ``bench_no_cut_check``: ``no CORE_RESET_SEEN after the fabric reset``.
* ``bench_no_stretch_check``: ``expected one stretch of at least 2
  cycles``.

``rtl_shown_stuck`` ties the input of release 2.3's ``u_shown_sync`` high,
and the run fails on it with the errors seen on release 2.2.

Commands and commits
--------------------

At commit ``17a293d`` (bench patch MD5 ``19a09757aff37ecbb10173bb7a595871``,
RTL patch MD5 ``bcc674ede9cbdb2c11be4a04f30e5120``)::

  make r23-slow-reset
  make r22-slow-reset-fails
  make r23-slow-reset-test

The 26 runs of the bench list were made by hand with the command line of
``r23-slow-reset`` on ``build/grade23_bench/src``. The bench patch came in
``48f29b8``, the must-fail case's four misses in ``ae64aa8`` and the
damaged copies in ``17a293d``.

Not run
-------

* Release 2.3 has no sign-off configuration in this branch, so no sign-off
  bench group has run the patched bench, and ``core_reset_slow`` is not in
  the design's bench list.
* Only seed 13 and the factor 64.5 were run. The power-up rule of release
  2.3 is not part of this run.

In sign-off
-----------

A bench may have twelve runs, so sign-off runs these resets at the end of
run 7 (``+test=core_reset +seed=7 +slow_resets`` in ``grade23/design.json``),
after the run's own core-reset test: 5,598 checks and no error on release
2.3's RTL (``make r23-bench-ci``). Release 2.3's sign-off (run m3) plants
release 2.2's ``reg_bridge.v`` in a copy of its sources as a fault, and its
bench fails (``faults`` 1 of 1). ``+test=core_reset_slow`` alone is what
``make r23-slow-reset`` and ``make r22-slow-reset-fails`` run.
