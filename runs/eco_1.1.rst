Release 1.1: functional ECO of the register bridge
==================================================

Release 1.0 (commit ``da36725``, run s7) waited a fixed 7 clk_fab cycles after
a fabric reset before the bridge could raise a request. The proof of seed-7
mutant 91 needed at least three clk_core edges in every clk_fab cycle to hold,
and the two clocks are asynchronous, so that wait was a fault at the ports.
Release 1.1 fixes it as an ECO on the routed release 1.0: the RTL, constraints
and testbench changes are patches in ``eco/``, applied to copies, and the
layout change is a scripted set of stages on the release 1.0 database.

Failing case on release 1.0 (run e0)
------------------------------------

The ECO's testbench runs the release 1.0 fabric-reset cases and then three
sweeps of fabric resets in every bridge state, each followed by an access in
the first clk_fab cycle after the reset: clk_core equal to clk_fab, at a third
of clk_fab, and at 3.5 clk_fab periods turning equal to clk_fab 4.6 cycles
after the release. The bench run ``+test=fab_reset +seed=8`` on the release
1.0 RTL, in the simulator, gives 12 errors in 1,784 checks, all in the third
sweep::

  ERROR at 53653.172 ns: clk_core from 3.5 clk_fab periods to equal to clk_fab, reset 2 clk_fab
    cycles into the access: read of BIN_OFFSET, transfer 1 from the first clk_fab cycle after the
    reset (released at edge 21423, 53553.172 ns): OKAY 0x000000de (BIN_OFFSET before the reset)
    at 53620.372 ns (clk_fab edge 21449), expected OKAY 0x0000011d
  ERROR at 53855.672 ns: [...] reset 3 clk_fab cycles into the access: read of BIN_OFFSET,
    transfer 0 from the first clk_fab cycle after the reset (released at edge 21504): OKAY
    0x000001df (SHIFT_SCHED before the reset) at 53790.372 ns, expected OKAY 0x0000001c

The bus saw the read data of the request that the reset cut. At any fixed
ratio no run failed: 60 runs over 20 seeds at clk_core periods of 2.5, 5.0 and
7.5 ns, and 20 more at 8.75 ns, all passed on release 1.0. For the fault the
core must take up the cut request at least five clk_fab cycles after the
release, which needs clk_core slower than three clk_fab periods, and then read
the fields before the next raise, which needs it faster than two; only a
clock that changes speed does both. The two-clock proof
(``tests/cases/bridge_proof``, ``make release`` there) finds it with free
clocks: a read of 0x000 completes OKAY with the data 0x100 of a read that the reset cut.

The patch
---------

The design review of the change and the two-clock proof together shaped it
(design review, rows E1 to E8):

* The fixed wait became a flush handshake. Its first form raised ``flush`` at
  the fabric reset; the proof found that three short fabric resets let the
  fabric take the core's answer to an earlier flush (E7). ``flush`` now
  starts low, rises only once the core's ``flushed`` has been seen low, and
  the ``flushed`` synchronizer resets to 1.
* The fabric no longer ends a request that it has raised. The core answers a
  request that it sees while not armed with an error, and its request
  synchronizer is not reset, so that right after a core reset it sees
  whether a request is up (E2, E8). ``core_held`` replaces the stretched
  reset on its way to the fabric, and the core re-arms only once the
  stretched reset is over (E3).

The patched bridge passes the proof with free fabric and core resets and no
ratio assumption in about a minute; two wrong changes and release 1.0 fail it.
All 12 bench runs pass on it in the simulator.

The bench patch also clears ``CORE_RESET_SEEN`` before the last core reset of
the ``core_reset`` run. On the first 1.1 form that run failed at its end
(``FAB_STATUS`` 0x1 where 0x0 was expected): the bench waited for
``CORE_RESET_SEEN`` alone, which was still set from the reset before, and
cleared it before the fabric had seen the new reset, which 1.1 shows one
clk_core cycle later than 1.0. Sign-off takes twelve bench runs at most, so
the new sweeps run inside the ``fab_reset`` run rather than a run of their own.

ECO stages
----------

``make eco-layout`` from ``build/dpd_lse/final.odb`` (four threads):

=========  ===================================================================
stage      result
=========  ===================================================================
synthesis  the patched RTL with the release's synthesis script
cones      59 registers and clock gates whose function changes, found by the
           registers they read and, inside ``u_bridge``, by truth table; 8 new
           registers, 3 removed; 152 gates in the new cones
edit       160 cells added, 101 removed (3 hold-off registers and the old cone
           gates left without a load), 303 nets touched
place      160 cells placed on fill and decap sites beside their neighbours,
           191 fill cells taken out, no other cell moved
hold       3 buffers on new paths, repaired to 15 ps on estimated wires with
           every other cell and net held
route      304 nets routed again, 0 violations
final      setup WNS 22.5 ps, hold WNS 9.9 ps (layout tool's timer, extracted)
=========  ===================================================================

The new clk_fab registers took the chain places and clock leaves of the
removed hold-off registers; the one left over and the four new clk_core
registers joined the chains and clock leaves of ``u_bridge.request`` and
``u_bridge.armed``.

Sign-off
--------

Run e2, ``signoff run signoff/dpd_lse_eco.toml --record`` on this layout, gave
**SIGNOFF PASS** (29 checks, ``[frozen]`` included) and wrote the ECO's rows of
``runs/signoff.csv``::

  PASS  frozen       7 of 7 items passed, 394 s
  PASS  equiv        6 of 6 items passed
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS dpd_lse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ====================  ====================
figure                            release 1.0, s7       release 1.1, e2
================================  ====================  ====================
cells added, removed, moved                             164, 101, 0
cells resized                                           0
nets rerouted                                           410
registers                         10,494                10,499
placed cells                      54,941                55,004
setup, func SS, TT, FF (ps)       +28.0, 236, 296       +28.0, 238, 296
hold, func SS, TT, FF (ps)        +24.8, 16.1, 9.9      +24.8, 16.1, 9.7
setup, shift SS, TT, FF (ps)      +576, 659, 703        +553, 640, 690
hold, shift SS, TT, FF (ps)       +24.8, 16.1, 9.9      +24.8, 16.1, 9.7
clk_core skew, insertion (ps)     22.5, 252             22.5, 252
power, full load, TT              68.0 mW               68.0 mW
static IR drop                    1.06% (7.40 mV)       1.06% (7.40 mV)
mutants caught                    26 of 30, 19 of 20    28 of 30, 20 of 20
================================  ====================  ====================

The goals of the change (sign-off configuration, Targets of the change) were
set from the patched synthesis and the release 1.0 netlist before any layout
run: at most 176 cells added, 150 removed, none moved or resized, 502 nets
rerouted. Shift-mode setup at SS fell by 23 ps to +553 ps; that path was not
examined.

The own checks on the ECO's layout (``make eco-own-checks``) passed except the
proof of the final netlist against the patched RTL, which ended INCONCLUSIVE
after its 1,800 s budget (no relation between the registers found). It is
listed in ``tb/pending``. Sign-off's equiv proves the same netlist equal
to the resynthesized patched RTL, and its rtl check compares it with the
patched RTL (1,380 of 32,487 points by 20,000 random cycles).

What failed on the way
----------------------

* Without the hold stage the first routed ECO had -4.8 ps of hold on
  ``rst_fab_n`` into the new synchronizer, since the new cone hangs on the
  port net. With the hold stage at the frozen flow's 5 ps margin, estimated
  wires read 10.2 ps and the extracted design 2.6 ps, so new paths are
  repaired to 15 ps.
* A first ``make eco-route`` with eight threads started the release 1.0 flow
  again from synthesis, because the stamps hold the thread count. It was
  stopped; everything runs at the default of four threads.
* Cones were first chosen only by the registers they read, which missed
  ``armed`` once its enable changed without reading a new register; the
  truth-table comparison inside the patched module was added.
* The crossings check failed the first ECO layout until the flush synchronizer
  named the core reset copy that clears it.

Not checked
-----------

* ``CORE_RESET_SEEN`` after a short core reset with no access in flight at
  clk_fab below a sixteenth of clk_core (interface, Resets).
* A ``FAB_STATUS`` read in the first two cycles after a fabric reset with the
  core held in reset (specified, not tested).
* No progress property is proved for the handshake; the bench's watchdog
  stands in.
