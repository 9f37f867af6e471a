Release 2.3's metal-only ECO
============================

Release 2.3 puts the fix of the register bridge (specification, Release
2.3) onto spare cells of release 2.2's final database (run k2) as ``make
r23-layout`` rebuilds it, with no cell added, removed, moved or resized.
Sign-off run m3 passed 30 checks with the frozen comparison against release
2.2's final DEF. The whole ECO takes under a minute at 4 threads.

The failing case
----------------

Run 7 of release 2.3's bench (``+test=core_reset +seed=7 +slow_resets``)
ends with the slow core resets: clk_fab at 64.5 clk_core periods, 85
one-edge core resets with no access in flight, ``CORE_RESET_SEEN`` and
``irq`` checked after each within 2 clk_core and 4 clk_fab cycles of E0, and
an access in the first cycle after each (run record "Release 2.3: core resets at a slow clk_fab").
The bench may have twelve runs, so this is run 7's second part and not a
run of its own. Sign-off runs it as a fault: release 2.2's ``reg_bridge.v``
in a copy of release 2.3's sources must fail the bench, and it does in run
m3 (``faults`` 1 of 1). ``make r22-slow-reset-fails`` shows the misses on
release 2.2's RTL:

.. code-block:: text

   ERROR at 2406.480 ns: core reset 0 at 0.023 clk_fab periods: CORE_RESET_SEEN not set, ...
   4159 checks, 106 errors

On release 2.3's RTL the same run passes (``4343 checks, 0 errors``). The
bridge proof's check 5, that every core reset is sampled high by the
fabric within three clk_fab edges out of reset, passes on release 2.3's
bridge and fails on release 2.2's (``make r22-bridge-fails``) and on two
wrong changes. That observer let a copy taken before a core reset settle
it; with the observer corrected for release 2.4, check 5 fails on release
2.3's bridge (run record "Release 2.4's metal-only ECO").

Stages
------

=======  =====================================================================
stage    what it did
=======  =====================================================================
edit     took group 16, 12.2 um from ``u_bridge.core_held``: three clk_core
         spare flops (``u_shown_sync`` stages on flops 1 and 2, ``reset_shown``
         on flop 3), two inverters (one before each synchronizer stage, so
         that every register holds the RTL's value), a ``NAND2`` and an
         ``AND2`` for ``reset_shown``'s next state with the bridge's reset
         (``_004365_``, the reset register's inverted output), and an ``OR2``
         in front of ``core_held``; 12 nets changed (5 new, the group's tie
         net, 3 spare flop outputs, and taps on the fabric's synchronizer
         output, the reset net and ``core_held``'s old next state)
prune    kept every wire, less 22 shapes of the tie net onto the pins it lost
         and the dead ends they left on M1 to M3, never a shape that holds
         M4 or above; ``core_held``'s old next-state net, left with one pin,
         is routed afresh
route    a scratch session from the pruned DEF with the 62,440 other nets
         special, so the router neither routes nor moves them; 7 branches
         from a gained pin to the nearest pin the kept wires reach, and 6
         new or fresh nets, on M2 and M3 only: 114 um of wire (M2 92 um,
         M3 22 um)
merge    the routed shapes, patches included, added to the real nets, each
         rebuilt and read back shape for shape
check    the router's rule check over the changed nets' region and 5 um
         around it, against the same region of release 2.2's layout
final    release 2.2's final step (extraction, views) and GDS merge
=======  =====================================================================

What failed on the way:

* Run m1, the first ECO: the bench had 13 runs, one more than sign-off
  allows, and routing and DRC found 12 violations on the changed nets. The
  path iterator that read wires gives no patches, so rebuilt nets lost
  their minimum-area patches, and a dropped via took the M2 enclosure that
  a stub ended in. Shapes are now read with their patches, and pruning
  removes the whole dead end.
* Run m2: three violations were left, an end-of-line rule between a branch
  and a held net (the router does not hold special wires to that rule) and
  two minimum areas of stubs left beside the vias of an M4 trunk. The rule
  check now feeds new violations back, and the next round avoids that pin
  as a branch target; the second round is clean. A via that reaches
  nothing on one of its metals counts as a dead end.
* The first ECO opened a spare clock gate, which the final plan no longer
  needs: spare flops are clocked (run record "Spare cells of release 2.2").
* The first mapping fed the first synchronizer stage from the inverted
  output and so held the complement of the RTL's register. Sign-off's
  equivalence passed, but our own proof could not pair the registers; the
  inverters before each stage give the synthesis's polarity.
* Our own proof of the final netlist against the RTL with the synthesis's
  hints ends INCONCLUSIVE after 1,800 s, also with the fix's flops renamed
  as one more step of the hints. It now runs in three links, each
  EQUIVALENT in seconds: the RTL against the patched synthesis, the
  synthesis against the final netlist with the three flops named as
  synthesis names them, and that copy against the final netlist, which
  differs in those three names alone.

Layers
------

The fix changes M1, V1, M2, V2 and M3: its wires lie on M2 and M3, and each
new ``VIA12`` has an M1 enclosure. Sign-off's frozen comparison holds V3 to
V9 and M4 to M9 unchanged and the base layers (every cell and fill in its
place); with M1 added to the held list it fails on the new vias'
enclosures. Five masks change.

Before and after
----------------

=============================  ==========================  ==========================
figure (sign-off)              2.2, k2                     2.3, m3
=============================  ==========================  ==========================
cells added, removed, moved    \-                          0, 0, 0
cells resized                  \-                          0
nets rerouted                  \-                          12
registers                      10,415                      10,418
crossings                      83                          84
spare cells used               0                           8 of 540
setup, func SS / TT / FF, ps   +24.1 / +127.5 / +172.4     +24.1 / +128.4 / +172.4
setup, shift SS / TT / FF, ps  +374.0 / +479.6 / +537.0    +373.9 / +479.5 / +537.0
hold, both modes SS / TT / FF  +20.8 / +14.4 / +9.6        the same
power, mW                      75.406                      75.406
IR drop                        8.03 mV (1.15%)             the same
M2 / M3 wire, um               51,430 / 92,261             51,521 / 92,282
M4 wire, um                    55,862                      55,862
vias                           547,224                     547,357
=============================  ==========================  ==========================

Own checks on the fixed layout (``make r23-own-checks``): the proof links,
the four-state reset check, latency, SLVT and gating, floorplan, scan flush
with the chains as they are (the fix's flops stay in their chains), power
ratio, the spare check with the eight used spares, the slow reset runs and
both bridge proofs.
