Release 2.3: core resets at a slow clk_fab
==========================================

Release 2.3 keeps ``CORE_IN_RESET`` up until the core has seen the fabric's
copy of it, so that every core reset sets ``CORE_RESET_SEEN`` at any ratio
of the clocks (specification, "Release 2.3: every core reset sets
CORE_RESET_SEEN"; interface, Resets). The bench patch of release 2.3
(``grade23/tb.patch``, applied after ``eco/tb.patch``) adds one run,
``+test=core_reset_slow``, that shows the case which releases 1.1 to 2.2
leave open. It changes no existing expectation: no run of the bench relies
on a core reset passing unseen, on ``CORE_IN_RESET`` ending within a number
of cycles, or on a W1C of ``CORE_RESET_SEEN`` while ``CORE_IN_RESET`` is
seen, so the release 2.3 bullets leave every existing check as it was.

The run
-------

clk_core runs at 0.67817 ns, the grade's period, and the run sets the
clk_fab period to 64.5 clk_core periods (43.742 ns, +fab_ratio changes the
factor). A one-edge core reset and its 16-cycle stretch (about 11 ns) then
fall between two clk_fab edges. The run makes 65 core resets with no access
in flight:

* 40 one-edge resets, each in its own clk_fab cycle at one of 40 clk_core
  edges in it, so the resets are spread over the whole clk_fab period.
* 8 pairs of one-edge resets, 2 to 39 clk_core edges apart, both before the
  clk_fab edge that follows the first, so the fabric cannot have seen the
  first.
* 4 resets followed by a fabric reset that the second clk_fab edge after the
  release samples, before the fabric can have seen the level.
* 4 resets with ``FAB_STATUS`` read in every clk_fab cycle across them.
* One reset held for 20 clk_fab cycles, with a W1C of ``CORE_RESET_SEEN``
  while ``CORE_IN_RESET`` reads 1.

After each one-edge reset and each pair, a core-window access is taken at
the first clk_fab edge after the release, or for about half of them at the
second. After each fabric reset it is taken at the first clk_fab edge after
the fabric reset ends. It is a write of ``BIN_OFFSET``, a ``START`` or a
read of ``CONFIG`` in turn.

The run checks, after every reset:

* ``FAB_STATUS`` is read until ``CORE_IN_RESET`` reads 0, and
  ``CORE_RESET_SEEN`` must then read 1. ``irq`` must be high within 4
  clk_fab cycles (``FAB_IRQ_ENABLE`` is set, and written again after each
  fabric reset). A W1C must then clear it, ``FAB_STATUS`` must read 0 and
  ``irq`` fall.
* The first access either ended ERROR and had no effect, or was carried out
  once with the core's answer. ``BIN_OFFSET`` must read the written value
  after OKAY and its reset value 0 after ERROR. ``STATUS`` must show ``BUSY``
  after an OKAY ``START`` and not after an ERROR one, with ``IRQ_STATUS`` 0
  either way (a second ``START`` would set ``CONFIG_IGNORED``). An OKAY read
  of ``CONFIG`` must return its value.
* After a pair, ``FAB_STATUS`` must still read 0 six clk_fab cycles after
  the W1C: the two resets set ``CORE_RESET_SEEN`` once.
* Read in every cycle, ``CORE_IN_RESET`` must read 1 in one stretch of at
  least 2 clk_fab cycles, and ``CORE_RESET_SEEN`` must read 1 from the cycle
  after the first of them.
* In the held reset, ``FAB_STATUS`` must read 0x3 both before and after the
  W1C.

Failure on release 2.2's RTL
----------------------------

Release 2.2's RTL is release 2.1's. With the patched bench on it
(``make r22-slow-reset-fails``), the run fails with 46 errors in 3,441
checks:

=============================================  =========  ==============================
resets                                         failed     error
=============================================  =========  ==============================
one-edge resets                                28 of 40   ``CORE_RESET_SEEN not set``
pairs within one clk_fab cycle                 7 of 8     ``CORE_RESET_SEEN not set``
cut by a fabric reset                          4 of 4     ``CORE_RESET_SEEN not set``
read in every cycle                            4 of 4     ``CORE_IN_RESET`` seen 0 or 1
                                                          cycle, and 3 of them
                                                          ``CORE_RESET_SEEN not set``
held for 20 clk_fab cycles                     0 of 1
=============================================  =========  ==============================

::

  ERROR at 2406.480 ns: core reset 0 at 0.023 clk_fab periods: CORE_RESET_SEEN not set, FAB_STATUS 0x00000000 once CORE_IN_RESET read 0
  ERROR at 3543.771 ns: core reset 1 at 0.472 clk_fab periods: CORE_RESET_SEEN not set, FAB_STATUS 0x00000000 once CORE_IN_RESET read 0
  ERROR at 5905.837 ns: core reset 3 at 0.418 clk_fab periods: CORE_RESET_SEEN not set, FAB_STATUS 0x00000000 once CORE_IN_RESET read 0
  ERROR at 68500.589 ns: core reset at 0.022 clk_fab periods, FAB_STATUS read every cycle: CORE_IN_RESET read 1 in 0 clk_fab cycles of 0 stretches, expected one stretch of at least 2 cycles
  core_reset_slow: clk_core 0.67817 ns, clk_fab 43.7420 ns (64.50 times), 65 core resets, first accesses 46 OKAY and 6 ERROR, CORE_IN_RESET seen for 1 to 1 clk_fab cycles
  3441 checks, 46 errors, test core_reset_slow, seed 13, end at 75499.003 ns
  BENCH FAIL

The bench prints the first 40 errors; the table counts all of them, from a
copy of the bench that prints more. No first access failed its check on
release 2.2.

Pass on release 2.3's RTL
-------------------------

Release 2.3's RTL patch was not yet in this branch. We ran it as it stood,
a change of ``reg_bridge.v`` alone that adds ``reset_shown`` and
``u_shown_sync``, from a copy given to make by ``R23_RTL_PATCH``. On
release 2.1's sources with that patch and the bench patch, the run passes::

  core_reset_slow: clk_core 0.67817 ns, clk_fab 43.7420 ns (64.50 times), 65 core resets, first accesses 25 OKAY and 27 ERROR, CORE_IN_RESET seen for 2 to 2 clk_fab cycles
  3498 checks, 0 errors, test core_reset_slow, seed 13, end at 74449.196 ns
  BENCH PASS

Both outcomes of the first access occur (25 OKAY, 27 ERROR). The run takes
under a second in the simulator and 7.8 s in a Verilator build of the bench
at -O0, for 74 us of simulated time.

The 12 runs of the grade's bench list (design.json, with +period_ns=0.67817
as the sign-off bench check adds it) all pass with the patched bench on
release 2.3's RTL, with and without the gate watch and +watch_gates. They
also pass with the patched bench on release 2.2's RTL.

Damaged copies
--------------

``make r23-slow-reset-test`` first needs the run to pass on release 2.3 and
the must-fail case to hold on release 2.2, then:

* ``bench_no_seen_check``: the bench's check of ``CORE_RESET_SEEN`` made to
  pass always. The run still fails on release 2.2 through the every-cycle
  watch, but without ``CORE_RESET_SEEN not set``, and the must-fail case
  rejects it.
* ``rtl_shown_stuck``: release 2.3's ``u_shown_sync`` input tied high. The
  run fails with the same ``CORE_RESET_SEEN not set`` errors as on release
  2.2.

Commands and commits
--------------------

At commit ``b492c77``, with the RTL patch's copy in the build folder (MD5
``bcc674ede9cbdb2c11be4a04f30e5120``)::

  make r22-slow-reset-fails
  make r23-slow-reset R23_RTL_PATCH=build/grade23_rtl/rtl.patch
  make r23-slow-reset-test R23_RTL_PATCH=build/grade23_rtl/rtl.patch

The bench patch came in commits ``0530073`` and ``b492c77``, the make
targets in ``436ea19``, the damaged copies in ``95d0cb9`` and the include in
``a9e3199``.

Not run
-------

* ``make r23-slow-reset`` without ``R23_RTL_PATCH`` fails until
  ``grade23/rtl.patch`` is in the branch, as a check that cannot run must.
* The run is not yet in a design.json bench list, so no sign-off run has
  seen it, and release 2.3 has no sign-off configuration in this branch.
* Only seed 13 and the factor 64.5 were run.
