Release 2.4's metal-only ECO
============================

Release 2.4 puts the repaired register bridge (specification, Release 2.4)
onto spare cells of release 2.2's final database as ``make r24-layout``
rebuilds it, with no cell added, removed, moved or resized. It starts from
release 2.2, not from release 2.3's database, so release 2.3's group 16
cells are spares again. The fix takes cells of groups 15, 16 and 17, chosen
so that the spares left still hold every kind within 35 um of every point
of the rows. The ECO takes about four minutes at 8 threads.

Why release 2.3 needed another fix
----------------------------------

Release 2.3 counted the level as shown from ``u_shown_sync``, the core's
copy of the fabric's synchronized level. That copy may have been taken
before the core reset: at power-up from the synchronizer's power-up state,
or from an earlier core reset whose level the fabric still showed. The
core then dropped the level before any clk_fab edge had sampled it, and a
fabric reset (or the fabric's power-up reset) cleared the copy, so
``CORE_RESET_SEEN`` stayed clear (design review, R15). At the specified
clocks this cannot happen, since the fabric samples the level long before
the stretched reset ends; it needs clk_fab slower than about a nineteenth
of clk_core.

A repair that waits for the copy to go low and then high again would hold
the level for ever where the copy stays high from one core reset into the
next. A two-phase toggle needs a register that no reset defines, which
stays unknown in four-state simulation. The repair therefore counts four
answers of a four-phase handshake, all of whose core registers are reset,
and the fabric answers only at an edge that sets ``CORE_RESET_SEEN``
(specification, Release 2.4).

The failing cases
-----------------

Run ``core_reset_stale`` of release 2.4's bench (``grade24/tb.patch``)
covers both cases at clk_fab of 64.5 clk_core periods: power-up with the
fabric's synchronizer of the level set to 1 before clk_fab's first edge
(``tb/powerup_copy.sv``, a bound file used only by this run, since the
design's bench must not reach inside the design), and 40 placements of a
core reset A, a second core reset B and a fabric reset of 1 to 8 edges
whose first edge is the first or second clk_fab edge after B's E0. After
each fabric reset it checks ``CORE_RESET_SEEN`` within 4 clk_fab cycles,
``irq``, the fall of ``CORE_IN_RESET`` and one core-window access. On
release 2.3's RTL (``make r23-stale-reset-fails``):

.. code-block:: text

   ERROR at 1364.139 ns: power-up: CORE_RESET_SEEN late, FAB_STATUS 0x00000000 at the last of 24 reads, ...
   ERROR at 1495.665 ns: power-up: CORE_RESET_SEEN not set, FAB_STATUS 0x00000000 once CORE_IN_RESET read 0
   ERROR at 4688.528 ns: core reset B 12.00 clk_core cycles after f2, fabric reset from clk_fab edge 1 after its E0 for 2 edges: CORE_RESET_SEEN late, ...
   2036 checks, 81 errors, test core_reset_stale, seed 14

On release 2.4's RTL it passes (``2036 checks, 0 errors``), with
``CORE_RESET_SEEN`` set 2 clk_fab cycles after every fabric reset ends.
The bench may have twelve runs, so the design's bench list carries the
second case as part of run 7 (``+stale_resets``), and sign-off plants
release 2.3's ``reg_bridge.v`` as a fault that it must catch. The power-up
case runs in the own checks alone: as an extra bench of sign-off, its bound
file's reference into the design stopped the mutant check's build, which
does not keep the design's hierarchy, so it was taken out. Damaged
copies of the bench (no bound, no ``irq`` check, no set check, no power-up
case, the power-up copy low) each make the must-fail case stop failing,
and three damaged bridges (level stuck, one answer, two answers) fail the
run (``make r24-stale-reset-test``).

The bridge proof's check 5 had passed release 2.3's bridge, because its
observer let a copy taken before the obligation opened settle it. With the
observer corrected, check 5 fails on release 2.3's bridge at step 39
(``make r23-bridge-fails``) and passes on release 2.4's, with four wrong
changes of the handshake each giving a counterexample (``make
r24-bridge-proof``, 9 minutes).

Stages
------

=======  =====================================================================
stage    what it did
=======  =====================================================================
edit     took the clk_fab groups nearest the core's reset level (group 15,
         5.7 um from ``u_reset.core_in_reset``) and the fabric's copy of the
         bridge's level (group 16, 13.2 um from ``u_reset_sync.stable``), and
         the group nearest group 16 (group 17, 27.9 um). Group 15: ``ask``,
         ``asked_once`` and ``reset_shown`` on its three clk_core flops,
         ``u_ask_sync`` on its two clk_fab flops, and ten gates (two
         inverters, two NAND2, two NOR2, XOR2, AOI21, OAI21, AND2). Group 16:
         ``answer`` on a clk_fab flop, ``u_answer_sync`` on two clk_core
         flops, and five gates (an inverter and a NAND2 with an input tied
         high before the synchronizer's stages, a NOR2, AOI22, and an OR2 in
         front of ``core_held``). Group 17: the XOR2 that compares ``ask``
         with the answer seen and an inverter. An inverter before each
         synchronizer stage keeps every register in the RTL's polarity, as
         the spare flops give only QN. 35 nets changed: 17 new gate outputs,
         8 spare flop outputs, four tie nets, taps on the core's reset level,
         the bridge's reset in both polarities, the fabric reset and the
         fabric's copy of the level, and ``core_held``'s old next state
prune    kept every wire of the tapped nets; only the tie nets lost shapes
route    release 2.3's scratch session, 62,405 nets held and 34 routed on M2
         and M3: 526 um of wire (M2 448 um, M3 77 um)
check    round 1 left three new violations at ``spare16_aoi22``'s output (a
         short to ``spare15_fab_flop_2``'s output, an end-of-line and a
         corner spacing to the tie net); round 2, with that place kept clear,
         was clean against release 2.2's layout
final    release 2.2's final step (extraction, views) and GDS merge
=======  =====================================================================

The stages are release 2.3's, now shared by both releases
(``tools/spare_eco.mk``); only the edit script is new, and its pin moves
and records are release 2.3's (``eco23/edit_procs.tcl``). Rebuilt through
the shared stages and procedures, release 2.3's final DEF equals the
SHA-256 sum in its manifest of run s14.

What failed on the way: the first mapping took groups 15 and 16 alone,
with a NOR2 as the inverter before ``answer``'s mux and group 16's XOR2 as
the compare. It passed sign-off (local run, all checks but ``record``), but
our own spare check failed on it: no NOR2, XOR2 or inverter was left within
35 um of the rows between the two groups (39.0, 43.0 and 42.6 um at x 116
to 118 um, y 77 to 80 um), which is where a later fix of the bridge would
need them. The compare and one inverter moved to group 17, and a NAND2
with an input tied high took the other inverter's place; the spares left
then reach every point within 34.0 um, as in release 2.2.

Before and after
----------------

Both columns come from release run s15 (``make release`` from a fresh
clone of ``4beb1a0``), in which both releases passed sign-off with the
release bars.

=============================  ==========================  ==========================
figure (sign-off)              2.2, s15                    2.4, s15
=============================  ==========================  ==========================
cells added, removed, moved    \-                          0, 0, 0
cells resized                  \-                          0
nets rerouted                  \-                          35
registers                      10,415                      10,423
crossings                      83                          85
spare cells used               0                           25 of 540
reach of the spares left       34.0 um                     34.0 um
setup, func SS / TT / FF, ps   +26.8 / +119.0 / +164.7     +26.8 / +119.9 / +165.7
setup, shift SS / TT / FF, ps  +379.9 / +483.3 / +539.2    +379.8 / +483.2 / +539.1
hold, both modes SS / TT / FF  +21.3 / +15.0 / +9.6        the same
power, mW                      75.261                      75.229
IR drop                        8.03 mV (1.15%)             8.02 mV (1.15%)
placed cells                   58,175                      58,175
M2 / M3 wire, um               51,425 / 92,105             51,870 / 92,181
vias                           548,058                     548,538
=============================  ==========================  ==========================

Layers
------

As in release 2.3, the fix changes M1, V1, M2, V2 and M3, and sign-off's
frozen comparison holds the base layers, V3 to V9 and M4 to M9 unchanged
against release 2.2's final DEF. Five masks change. Release 2.4 drops in
for releases 2.1, 2.2 and 2.3.

What was not checked
--------------------

* The sign-off DRC deck draws 47 of 234 windows a run; the fix's region
  (x 97 to 134 um, y 74 to 84 um) is covered by the router's rule check
  of the ECO stage and by the draws in the run record "DRC coverage".
* Release 2.4's handshake lengthens ``CORE_IN_RESET`` after every core
  reset; no bench run of release 2.4 timed its end, and no timing figure
  changes. Release 2.5 replaces it (run record "Release 2.5's metal-only
  ECO", which gives the ends measured on both).
