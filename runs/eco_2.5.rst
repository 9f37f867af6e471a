Release 2.5's metal-only ECO
============================

Release 2.5 puts the bridge of the specification (Release 2.5) onto spare
cells of release 2.2's final database as ``make r25-layout`` rebuilds it,
with no cell added, removed, moved or resized. Like release 2.4 it starts
from release 2.2, so the cells that release 2.4 took are spares again. The
fix takes nine spare flops, 23 spare gates and two spare buffers of groups
14, 15, 16, 17, 21 and 9, and changes 45 nets on M2 and M3.

Why release 2.4 needed another fix
----------------------------------

Release 2.4 drops the level only after four answers of its handshake, each
a round trip through both synchronizers. Measured with release 2.4's bench
in its ``+stale_measure`` mode at the specified clocks, the fabric saw
``CORE_IN_RESET`` fall 55 to 61 clk_core cycles after R1, where release 2.3
ended it at R1 + 19 (design review, R16).

Four answers were needed because samples taken before the core reset can
change the answer twice. After a handshake that has ended, though, the
answer equals ``ask`` and every sample on its way to the fabric carries
that ``ask``. Release 2.5 therefore asks at R1 + 1 for the answer opposite
to the one the core sees and ends the handshake at the first change, and
only a core reset that meets the handshake before waits for a second
change. The core asks from R1 + 1 and not earlier, so that the change that
ends the handshake comes from a sample taken after the last edge that left
the port register set, which check 5 below asks of every such edge.

The bridge proof's check 5 opened an obligation at every clk_core edge of
the stretched level, so only a sample taken after the stretch could settle
it. No bridge that ends the level at R1 + 19 at the specified clocks can
meet that form. The check now opens an obligation at each clk_core edge
that leaves the port register set, and counts its three clk_fab edges from
when the port register and the stretched level are both low. Release 2.5's
bridge passes checks 1 to 5 in that form, and release 2.3's still fails
check 5 (run record "Release 2.5's bridge").

The level's end
---------------

The bench run ``core_reset_end`` (``make r25-reset-end``) gives the fall of
``CORE_IN_RESET`` as the fabric reads it, in clk_core cycles after R1, for
core resets of 1, 2, 5 and 40 edges at 12 placements each. Its bound is
the figure that release 2.3 met: the later of R1 + 19 clk_core and E0 + 6
clk_core + 3 clk_fab cycles, plus the 3 clk_fab cycles in which the fabric
may still see the level, with E0 the first edge of the core reset. At
clk_fab 7 and 64.5 times slower the bound falls by a clk_core cycle for
each edge of the core reset after the first.

==============================  ==================  ==================
clk_fab                         fall after R1       bound
==============================  ==================  ==================
400 MHz (specified)             22.69 to 26.37      30.06
8 times faster                  19.13 to 19.25      19.38
equal to clk_core               20.03 to 20.97      22.00
7 times slower                  29.04 to 35.80      40.00 to 47.00
64.5 times slower               259.81 to 323.45    353.00 to 392.00
==============================  ==================  ==================

At commit ``f784590`` in the work tree (the same sources as the release
run's):

.. code-block:: text

   make r25-reset-end         24550 checks, 0 errors, test core_reset_end, seed 15   BENCH PASS
   make r24-reset-end-fails   release 2.4: 29761 checks, 240 errors (all 240 core resets late);
                              run 7 with +reset_end: 8723 checks, 11 errors
   make r25-stale-reset       2036 checks, 0 errors, test core_reset_stale, seed 14
                              8499 checks, 0 errors, test core_reset (run 7), seed 7
   make r25-reset-end-test    10 damaged copies of the bench and 2 of the RTL, each failing

In the damaged-copy run, a bench whose bound, level-high or
``CORE_RESET_SEEN`` check always passes or is left out, whose bound starts
at R1 + 40, that takes one placement, skips a ratio or drops the short
form, and RTL whose bridge has no handshake or always waits for a second
change, are each caught. A bench whose bound is
looser than the figure by less than a clk_fab cycle is not caught: release
2.4's RTL is late by far more, and release 2.5's stays within the bound by
at least 0.13 clk_core cycles at clk_fab 8 times faster.

At the specified clocks release 2.4 gave 55 to 61 in release 2.4's
``+stale_measure`` mode. The bound that the specification gives for
release 2.5, the later of R1 + 19 and R1 + 5 clk_core + 3 clk_fab cycles
plus 3 clk_fab cycles, lies up to P - 1 clk_core cycles above this one for
a core reset of P edges where clk_fab is slower than about a fifth of
clk_core (specification, Release 2.5); every fall measured here lies
within the lower one.

Mapping
-------

Groups 15 and 16 are release 2.4's, the clk_fab groups nearest the core's
reset level and the fabric's copy of the bridge's level, whose flops the
constraints name as the synchronizers' first stages. Group 14 is the one
nearest the core reset's port register, group 17 the one nearest group 16,
and groups 21 and 9 the next two nearest group 15. The edit stops if the
nearest groups are not the ones that the constraints name.

.. code-block:: text

   eco edit: group spare15, 5.7 um from u_reset.core_in_reset$_SDFF_PP1_
   eco edit: group spare16, 13.2 um from u_bridge.u_reset_sync.stable$_SDFF_PP0_
   eco edit: group spare14, 22.0 um from u_reset.reset_port$_DFF_P_
   eco edit: group spare17, 27.9 um from spare16_xor
   eco edit: group spare21, 30.9 um from spare15_nand_1
   eco edit: group spare09, 31.9 um from spare15_nand_1
   eco edit: 45 nets changed

=====  ==============================================================  ==================================================
group  registers                                                       gates and buffers
=====  ==============================================================  ==================================================
15     ``ask``, ``one_change``, ``reset_shown`` (clk_core flops),      two inverters, two NAND2, NOR2, ``BUFx4`` on
       ``u_ask_sync`` (clk_fab flops)                                  ``reset_shown``, ``BUFx2`` on ``one_change``
16     ``answer`` (clk_fab flop), ``u_answer_sync`` (clk_core flops)   inverter, NAND2 tied high as an inverter, NOR2,
                                                                       AOI22, XOR2 (the compare), OAI21, AND2, OR2 in
                                                                       front of ``core_held``
14     ``port_seen`` (clk_core flop)                                   inverter, AND2, OAI21, AO22, NAND2, XOR2
17                                                                     inverter
21                                                                     NAND2
9                                                                      NAND2, OR2 (the level's new term)
=====  ==============================================================  ==================================================

The fix is spread over six groups to keep the reach of the spares left. A
group has one cell of some kinds (AND2, OR2, XOR2, AOI21, OAI21, AOI22, AO22
and ``BUFx4``), and where the fix needs two of such a kind they come from
two groups that are not neighbours. The spare check on candidate mappings
in which groups 15 and 16 both gave such a kind left holes of 41.8 to
44.7 um. With the mapping above the spares left keep every kind within
34.0 um of every point of the rows, against the limit of 35 um.

An inverter before each synchronizer stage keeps every register in the
RTL's polarity, as the spare flops give only QN. The crossings are release
2.4's: ``ask`` into clk_fab on ``spare15_fab_flop_1`` and ``_2``, the
answer into clk_core on ``spare16_core_flop_1`` and ``_2``, with the same
constraints.

What failed on the way
----------------------

* The first route found no access point for ``spare14_or/A``, the port
  group's OR2, which was then the level's new term. The term now takes
  group 9's OR2.
* The first mapping had no buffers, and missed setup by 20.2 ps on the path
  from ``reset_shown`` to ``ask``. ``reset_shown`` is a spare flop, and it
  drove gates in five groups. One buffer of group 15 each on ``reset_shown``
  and ``one_change`` closed it. The ECO's final stage report:

.. code-block:: text

   setup WNS 21.8 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps

==========================  ====================  ====================
figure                      first mapping         final
==========================  ====================  ====================
spare buffers               none                  2
setup WNS                   -20.2 ps              +21.8 ps
hold WNS                                          +9.6 ps
==========================  ====================  ====================

These slacks come from the layout tool's timer, which gives this block up
to 25 ps less than sign-off's.

Before and after
----------------

=============================  =====================  =====================
figure                         2.4 (s15)              2.5 (s16)
=============================  =====================  =====================
spare flops, gates, buffers    8, 17, 0               9, 23, 2
spare groups                   15, 16, 17             14, 15, 16, 17, 21, 9
nets changed                   35                     45
cells added, removed, moved,   0, 0, 0, 0             0, 0, 0, 0
resized
reach of the spares left       34.0 um                34.0 um
fall after R1, 400 MHz         55 to 61               22.69 to 26.37
setup, SS (sign-off)           +26.8 ps               +26.8 ps
hold, FF (sign-off)            +9.6 ps                +9.6 ps
power, TT (sign-off)           75.229 mW              75.252 mW
=============================  =====================  =====================

The RTL, the synthesized netlist and the ECO's netlist are equal: both
steps of ``make r25-equivalence-final`` (RTL to synthesis, and synthesis to
the final netlist with the nine flops renamed as synthesis names them) end
EQUIVALENT.

Layers
------

As in releases 2.3 and 2.4, the fix changes M1, V1, M2, V2 and M3, and
sign-off's ``[frozen]`` comparison holds the base layers, V3 to V9 and M4
to M9 against release 2.2's final DEF. It passed in release run s16 (19
items).

Sign-off
--------

Release run s16 signed release 2.5 off with the release bars from a fresh
clone (**SIGNOFF PASS**, 31 checks), and its 18 own checks passed,
``make r25-reset-end-test`` among them (run record "Whole sign-off runs on
the routed design", Release 2.5).

What was not covered
--------------------

* The bridge proof starts from zeros, so it does not cover the first core
  reset after power-up or a scan test, whose level can end on a sample that
  was in the synchronizers before it (interface, Resets).
* No bench run times the level's end after a core reset that meets the
  handshake of the one before, so the bound of the later of R1 + 19 and
  R1 + 8 clk_core + 6 clk_fab cycles is argued from the RTL only; the
  stale-copy run and the bridge proof cover that case's other promises.
* Listed miss: ``make r25-reset-end-long`` runs ``core_reset_end`` with
  core resets of 40, 80, 150 and 300 edges at the specified clocks and at
  clk_fab 12, 20, 30 and 64.5 times slower. At the specified clocks every
  end lies within release 2.3's figure; at the slower clk_fab 132 of 192
  lie after it: up to 60.7 clk_core cycles after R1 against 55 at 12
  times, 100.8 against 79 to 86 at 20 times, 149.5 against 109 to 146 at
  30 times, and at 64.5 times up to 321.7 against 212.5 to 313 for 80
  edges and more (45,621 checks, 132 errors, BENCH FAIL).
* A trial in the work tree, kept out of the repository: ``ask`` set at
  the port register's first edge (``core_reset && !port_seen``) instead
  of at R1 + 1, and the bridge proof's observer opening check 5 only where
  the port register rises. The proof passed checks 1 to 5 on it and still
  failed check 5 on release 2.3's bridge; ``core_reset_end`` ended every
  level within release 2.3's figure, and its long form (the run above)
  every one too, the latest at 64.5 times slower 277.9 clk_core cycles
  after R1 against 353 for 40 edges and 142.2 against 212.5 for 300. Both
  runs failed at power-up, though: ``port_seen`` is unknown at the first
  edge of the power-up reset, so ``ask`` stayed unknown and
  ``FAB_STATUS`` read X. The trial was not taken further.
* ``core_reset_end`` does not catch a bound looser than release 2.3's
  figure by less than a clk_fab cycle.
* The handshake's registers have no reset, so a four-state simulation of
  the netlist leaves them unknown; the own power check and the views'
  power run start them at random values (seed 25). Sign-off's gate-level
  check passed (24 of 24 items in s16); how it starts registers without a
  reset was not examined.
