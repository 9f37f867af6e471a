Release 2.5
===========

Release 2.5 of ``dpd_lse`` is release 2.2 with a fix of the register
bridge on its spare cells that changes metal and vias only, and it
supersedes release 2.4 (specification, Release 2.5). Every core reset
still sets ``CORE_RESET_SEEN`` at any ratio of the clocks, and the level
again ends at R1 + 19 clk_core cycles at the specified clocks, as in
releases 2.2 and 2.3. Its sign-off
configuration is ``signoff/dpd_lse_1475_r25.toml``, with the grade's
limits, release 2.1's three goals and the ECO's own, and a ``[frozen]``
table against release 2.2's final layout, so that it drops in for releases
2.1 to 2.4. The figures here come from release run s16, which signed it
off from a fresh clone of commit ``f784590`` and built its hand-over set at
``c5e2a27``.

What changed
------------

* The bridge takes the core reset's port register as its ``core_reset``
  input. At the first clk_core edge after the port register falls the core
  asks the fabric for the answer opposite to the one it sees, and the
  fabric changes its answer only at an edge that sets
  ``CORE_RESET_SEEN``. After a core reset that meets no earlier one, the
  first change ends the handshake. A core reset that begins before the
  handshake of the one before has ended waits for a second change.
* The handshake's registers ``port_seen``, ``ask``, ``one_change`` and
  ``reset_shown`` (clk_core) and ``answer`` (clk_fab) have no reset.
  ``port_seen`` and ``one_change`` are new, release 2.4's ``asked_once``
  is gone, and ``u_ask_sync``, ``u_answer_sync`` and the fabric side are
  release 2.4's. No crossing and no constraint is added to release 2.4's.
* The level falls no later than the later of R1 + 19 clk_core and R1 + 5
  clk_core + 3 clk_fab cycles after a core reset that meets no earlier
  one, and no later than the later of R1 + 19 and R1 + 8 clk_core + 6
  clk_fab cycles after one that meets the handshake of the one before. The
  fabric sees ``CORE_IN_RESET`` for up to 3 clk_fab cycles more (interface,
  Resets).
* Nine spare flops, 23 spare gates and two spare buffers of groups 14, 15,
  16, 17, 21 and 9 carry it. 45 nets change on M2 and M3, and no cell is
  added, removed, moved or resized. The masks of M1, V1, M2, V2 and M3
  change, and the spares left keep every kind within 34.0 um of every
  point of the rows (run record "Release 2.5's metal-only ECO").

Verification
------------

* The failing case: the bench's new run ``core_reset_end`` (one core reset
  at a time at five clk_fab periods and four pulse lengths, with
  ``FAB_STATUS`` read at every clk_fab cycle) and its short form in run 7
  fail on release 2.4's RTL, and release 2.4's bridge is a fault that the
  sign-off's bench must catch. On release 2.5's RTL both pass
  (``core_reset_end``: 24,550 checks, 0 errors, at commit ``f784590``);
  at the specified clocks the fabric read the level fall 22.69 to 26.37
  clk_core cycles after R1, against release 2.4's 55 to 61.
* Release 2.4's run ``core_reset_stale`` passes on release 2.5's RTL (2036
  checks, 0 errors).
* The bridge proof's check 5 takes the core reset at the port register
  (run record "Release 2.5's bridge"). Release 2.5's bridge passes checks
  1 to 5, and release 2.3's still fails check 5.
* The RTL, the synthesized netlist and the ECO's netlist are proved
  EQUIVALENT at both steps.
* Sign-off: **SIGNOFF PASS** with the release bars, 31 checks (``[frozen]``
  against release 2.2, 0 cells added, removed, moved or resized, 45 nets,
  release 2.4's bridge caught as a fault). Own checks: 18 of 18. The
  hand-over set was built and checked, every damaged copy failing.
* Design review row R16.

Figures
-------

=============================  ===============  ===============
figure                         2.5              2.4 (s15)
=============================  ===============  ===============
power, full load, TT           75.25 mW         75.23 mW
setup, SS                      +26.8 ps         +26.8 ps
hold, FF                       +9.6 ps          +9.6 ps
IR drop                        1.15%            1.15%
nets rerouted                  45               35
spare cells used               34 of 540        25 of 540
reach of the spares left       34.0 um          34.0 um
=============================  ===============  ===============

The ECO's own final stage gives +21.8 ps of setup and +9.6 ps of hold
slack with the layout tool's timer, which computes this block up to 25 ps
slower than sign-off's.

Open points
-----------

* The core asks the fabric only from R1 + 1, since check 5 of the bridge
  proof asks for a sample after every edge that leaves the port register
  set. By its bound, the level of a core reset of P edges may therefore
  fall up to P - 1 clk_core cycles, and at most about 3 clk_fab cycles,
  after release 2.3's E0 + 6 clk_core + 3 clk_fab cycles wherever clk_fab
  is slower than about a fifth of clk_core. The run ``core_reset_end``
  measured every end within release 2.3's figure (core resets of 1 to 40
  edges). A listed miss: with core resets of 40 to 300 edges at clk_fab
  12, 20, 30 and 64.5 times slower (``make r25-reset-end-long``) 132 of
  192 ends fall after release 2.3's figure, by up to about 2 clk_fab
  cycles.
* The one-change path rests on the bridge's own record (``reset_shown``)
  that the handshake before has ended. From an unknown power-up or scan
  state that record and the synchronizers may hold any value, so the first
  core reset after power-up can end its level on a sample that was in the
  synchronizers before it. ``CORE_RESET_SEEN`` is still set at a clk_fab
  edge after that core reset, at which the answer changed, but from a copy
  that may be older. The bridge proof starts from zeros and does not cover
  this case.
* The power-up case of release 2.4's run ``core_reset_stale`` needs a
  bound file that sets the fabric's synchronizer at time 0, so it runs in
  our own checks, not in the design's bench list, which sign-off counts.
* After a fabric reset, ``CORE_RESET_SEEN`` is set again only for a core
  reset whose handshake had not ended before it.
* Two wrong versions of the fabric side, which release 2.5 keeps from
  release 2.4, passed every bench run of release 2.4. Only the bridge
  proof's check 5 fails them.
* No bench run times the level's end after a core reset that meets the
  handshake of the one before; that bound is argued from the RTL only.
* The handshake's registers have no reset, so a four-state simulation of
  the netlist must give them a start value (integration notes, Releases
  2.2 to 2.5).
* The top level has not accepted release 2.5's abstract.

Release 2.4
===========

Release 2.4 of ``dpd_lse`` is release 2.2 with a fix of the register
bridge on its spare cells that changes metal and vias only. It superseded
release 2.3, and release 2.5 supersedes it (specification, Release 2.4).
Its sign-off configuration is ``signoff/dpd_lse_1475_r24.toml``, with the
grade's limits and release 2.1's three goals, and it proves by
``[frozen]`` that it drops in for release 2.2, and so for releases 2.1 and
2.3. The figures here come from release run s15.

What changed
------------

* The core counts a core reset as seen by the fabric only from answers
  that the fabric gives at an edge that sets ``CORE_RESET_SEEN``, from the
  level and the core's request sampled after the reset: four answers of a
  handshake, of which samples taken before the reset can give at most two.
  Every core reset thus sets ``CORE_RESET_SEEN`` at any ratio of the
  clocks, also from any power-up state and where the fabric's copy of the
  level stays high from one core reset into the next. The four answers
  hold ``CORE_IN_RESET`` up longer after every core reset than in earlier
  releases (design review, R16).
* Eight spare flops and seventeen spare gates of groups 15, 16 and 17 carry
  it; 35 nets change on M1 to M3, and no cell is added, removed, moved or
  resized. The masks of M1, V1, M2, V2 and M3 change, and the spares left
  keep every kind within 35 um of every point of the rows.

Verification
------------

* The failing cases: run ``core_reset_stale`` at clk_fab of 64.5 clk_core
  periods (power-up with the fabric's copy at 1, and fabric resets after a
  core reset that the fabric had not sampled) fails on release 2.3's RTL
  and passes on 2.4's; release 2.3's bridge is a fault of the sign-off.
* The bridge proof's check 5, with an observer that only a copy sampled
  after the core reset satisfies, passes on release 2.4's bridge, fails on
  release 2.3's and on four wrong changes of the handshake.
* Design review row R15.

Known limits
------------

* The bench's power-up case needs a bound file that sets the fabric's
  synchronizer at time 0, so it runs in our own checks, not in the design's
  bench list, which sign-off counts.
* The bridge proof starts from all zeros and does not itself start with
  the fabric's copy high; the bench covers that start.

Releases 2.2 and 2.3
====================

Release 2.2 of ``dpd_lse`` is release 2.1 of the 1474.56 MHz grade with
spare cells in its base layers; release 2.3 is a fix on those spares that
changes metal and vias only (specification, Release 2.2 and Release 2.3).
Their sign-off configurations are ``signoff/dpd_lse_1475_r22.toml`` and
``signoff/dpd_lse_1475_r23.toml``, with the grade's limits and release
2.1's three goals; both prove by ``[frozen]`` that they drop in for the
release before. The figures here come from runs k2 (release 2.2, commit
``2e514c8``) and m3 (release 2.3, commit ``ef12a32``).

What changed
------------

* Release 2.2: 540 spare cells in 24 groups, created after global placement
  and stitched into the scan chains: per group three clk_core flops, a
  clock gate, seven two-input gates, two inverters, AOI21, OAI21, AOI22,
  AO22, three buffers and two ties, and in the four groups by the fabric
  logic two clk_fab flops and a clock gate more. Every kind lies within
  35 um of every point of the rows. Its RTL, constraints, outline, pins,
  macros, grid and flow settings are release 2.1's.
* Release 2.3: the bridge keeps ``CORE_IN_RESET`` up until the core has
  seen, through a new synchronizer into clk_core, that the fabric's copy
  was high after the core reset began, so that every core reset sets
  ``CORE_RESET_SEEN`` and its interrupt at any ratio of the clocks, no
  later than 2 clk_core and 4 clk_fab cycles after it begins. Three spare
  flops and five spare gates of group 16 carry it; 12 nets change on M1 to
  M3, and no cell is added, removed, moved or resized. The masks of M1, V1,
  M2, V2 and M3 change.

Figures
-------

=============================  =============  =============  =============
figure                         2.3 (m3)       2.2 (k2)       2.1 (s10)
=============================  =============  =============  =============
power, full load, TT           75.41 mW       75.41 mW       74.83 mW
standard-cell area             9,269.1 um2    9,269.1 um2    9,123.2 um2
die area                       22,324.4 um2   22,324.4 um2   22,324.4 um2
setup, SS                      +24.1 ps       +24.1 ps       +21.5 ps
hold, FF                       +9.6 ps        +9.6 ps        +9.7 ps
IR drop                        1.15%          1.15%          1.15%
idle share of cell power       3.78%          3.78%          2.97%
=============================  =============  =============  =============

Verification
------------

* Sign-off: release 2.2 **SIGNOFF PASS** (29 checks), release 2.3
  **SIGNOFF PASS** (30 checks, the fault of release 2.2's bridge caught by
  its bench). Own checks of both pass, among them the spare check, the
  final-netlist proof in three links for release 2.3, the scan flush with
  the chains as they are, the slow core reset runs and the bridge proof
  with its new check.
* The failing case: run 7 of release 2.3's bench ends with 85 one-edge core
  resets at clk_fab of 64.5 clk_core periods; release 2.2's RTL fails it.
* Design review rows K1 to K8 (the spare plan) and R10 to R14 (the change);
  row E2 now names what covers it.

Known limits
------------

* The 35 um reach was not timed again on release 2.2's signed-off layout.
* Release 2.2 has 610 more hold buffers than release 2.1, mostly on scan
  paths.
* Releases 1.1 to 2.2 keep the case that release 2.3 closes.
* Release 2.3 still loses a core reset at clk_fab below about a nineteenth
  of clk_core, after power-up with the fabric's synchronizer of the level
  at 1 and where a fabric reset follows a core reset that comes while the
  fabric's copy still shows the one before. Release 2.4 supersedes it.

Release 2.1
===========

Release 2.1 of ``dpd_lse`` is the second spin of level ``dpd_lse_1475``,
the 1474.56 MHz grade: release 2.0's function, ports, registers, macros,
clocks and targets, with less area and power. Its sign-off configuration
is ``signoff/dpd_lse_1475_r21.toml``. It is commit ``e8422bc`` with the
hand-over set that run s10 built from it (the clone was fast-forwarded to
``c9f1f7b`` during release 1.1's checks, over commits that change records,
documents and the view check's damaged-layout case only); its layout is the one that run g2 judged first (commit
``58aaf7a``), rebuilt byte for byte. Every figure here comes from s10's
reports, which equal g2's but for the mutant share.

What changed
------------

* The multipliers, the Gram lane and the sums are release 1.1's again, so
  release 2.0's carry-save stages and operand copies are gone (2,473 fewer
  flops). L stays 551 cycles; a block takes 4,552 cycles in the testbench.
* The FFT's flop delay lines of 32, 16 and 8 samples are rings: an input
  register, words written in turn and an output register, so three words
  load a cycle in place of all of them. The memory delay lines load each
  half word only at the edge that needs it. The change is one patch on
  release 1.1's sources, ``grade21/rtl.patch``.
* The clock tree's leaves aim at 55 ps of slew at SS, and each gated branch
  starts with a ``BUFx4``.
* The outline is derived from release 2.1's netlist at 54% and 1.4:1 and
  fixed at its freeze: die 175.176 x 127.440 um (22,324.4 um2), 8% smaller
  than release 2.0's, with the same edges, pin order and macro arrangement.
  It is not a drop-in for release 2.0.
* The testbench, model, constraints, bridge and register file are release
  2.0's.

============================  =================  =================  =================
figure                        limit              release 2.0, s9    release 2.1, s10
============================  =================  =================  =================
standard-cell power (TT)      2.1: 26.0 mW       30.68 mW           24.86 mW
power, full load (TT)         2.1: 76.0 mW       80.6 mW            74.8 mW
standard-cell area            2.1: 9,450 um2     10,278 um2         9,123 um2
setup, SS, functional mode    no negative slack  +22.1 ps           +21.5 ps
setup, SS, shift mode         no negative slack  +363 ps            +388 ps
hold, FF, both modes          no negative slack  +9.7 ps            +9.7 ps
static IR drop                2.5% per rail      1.08%              1.15%
latency L                     554 cycles         551 cycles         551 cycles
SLVT share                    32% of cells       5.2%               19.7%
idle standard-cell power      12% of full load   2.24%              2.97%
die                                              24,276.5 um2       22,324.4 um2
============================  =================  =================  =================

How to rebuild it
-----------------

From a fresh clone with ``build`` a link to an empty folder, ``make
release`` rebuilds and signs off releases 1.0, 1.1, 2.0 and 2.1 in that
order with the release bars, each beside its own checks, then builds and
checks the hand-over sets of releases 1.1, 2.0 and 2.1. Run s10 took
87 minutes up to release 2.1's sign-off and 140 in all, with the three sets of
views. ``make r21-layout`` alone builds release 2.1's layout under
``build/grade21/`` and ``make r21-views`` its set.

What stays open
---------------

* The top level has not accepted release 2.1's abstract.
* The recovery gave up 0.6 ps of setup slack against release 2.0 and took
  the SLVT share from 5.2% to 19.7% of cells, within the cap.
* At the release the bench caught 27 of 30 mutants and 20 of 20 in control
  logic. Both survivors (the sequencer's flush count and the capture
  unit's head frame) are answered outside sign-off's runs, by the abort
  bench and a proof, and sign-off still counts them.
* Release 2.0's open points that concern the bridge, the DRC draws and the
  clock timing of clk_fab stand for release 2.1 too.

Release 2.0
===========

Release 2.0 of ``dpd_lse`` is level ``dpd_lse_1475``, the 1474.56 MHz speed
grade, with the function of release 1.1. It is commit ``3a549a5`` with the
hand-over set that run s9 built from it (checked at ``4e1bf1b``, whose
commits change the view check and documents only); its layout is the one that run g1
judged first (commit ``6dfab80``), rebuilt byte for byte. Every figure here
comes from s9's reports (Whole sign-off runs on the routed design, Release
2.0).

What changed
------------

* clk_core runs at 678.17 ps. The grade's own constraints time it there,
  with clk_fab at three clk_core periods and the crossings bounded to one,
  and give ``scan_en`` no outside budget in the flow's own mode.
* Four modules are the grade's own (``grade/rtl/``): the twiddle
  multiplier, the basis generator, the Gram lane and the sums keep their
  partial products in carry-save form, each product's selecting operand has
  a register copy per product, and the lane and sums gain one stage each.
  L stays 551 cycles; a block takes 4,556 cycles in the testbench.
* The outline is derived from the grade's netlist at 54% and 1.4:1 and
  fixed at its RTL freeze: die 184.248 x 131.760 um (24,276.5 um2), on the
  same grid as release 1.0 at the spectra stack's edge, with the stream
  pins a channel above the capture buffer. It is not a drop-in for release
  1.1.
* The testbench, model, ports, registers, macros and bridge are release
  1.1's.

============================  =================  =================  =================
figure                        limit              release 1.1, s9    release 2.0, s9
============================  =================  =================  =================
clk_core                                         813.8 ps           678.17 ps
setup, SS, functional mode    no negative slack  +28.0 ps           +22.1 ps
setup, SS, shift mode         no negative slack  +553 ps            +363 ps
hold, FF, both modes          no negative slack  +9.7 ps            +9.7 ps
power, full load (TT)                            68.0 mW            80.6 mW
static IR drop                2.5% per rail      1.06%              1.08%
latency L                     554 cycles         551 cycles         551 cycles
SLVT share                    32% of cells       10.7%              5.2%
die                                              21,729.6 um2       24,276.5 um2
============================  =================  =================  =================

How to rebuild it
-----------------

From a fresh clone with ``build`` a link to an empty folder, ``make release``
rebuilds and signs off releases 1.0, 1.1 and 2.0 in that order with the
release bars, each beside its own checks, then builds and checks the
hand-over sets of releases 1.1 and 2.0. Run s9 took 128 minutes up to
release 2.0's first view check, which failed on the slow view's minimum
period (the check took the worst path of all, which here starts at a stream
port); with the check corrected (commit ``4e1bf1b``) the view steps passed
on s9's set in 13 more minutes, every damaged copy failing. ``make grade-layout``
alone builds release 2.0's layout and ``make grade-views`` its set.

What stays open
---------------

* The top level has not accepted release 2.0's abstract.
* At the release the bench caught 26 of 30 mutants (the bar) and 20 of 20 in
  control logic; survivor 5, in the grade's basis generator, is caught by a
  bench of its own outside the locked testbench (``make basis-round``), and
  survivors 0 and 2 are in modules that the grade shares with release 1.1.
* Release 1.1's open points that concern the bridge, the DRC draws and the
  clock timing of clk_fab (2,034.5 ps here) stand for release 2.0 too.

Release 1.1
===========

Release 1.1 of ``dpd_lse`` is commit ``bafa1ac`` with the hand-over set that
run s8 built from it. It is release 1.0 with one functional change, made as
an ECO on release 1.0's routed database: the register bridge after a fabric
or core reset no longer rests on the ratio of the two clocks (Run records,
Release 1.1). Every figure here comes from s8's reports.

What changed
------------

* The RTL change is ``eco/rtl.patch`` on ``rtl/reg_bridge.v``: a flush
  handshake after a fabric reset in place of a fixed wait of 7 clk_fab
  cycles, a core reset level held until the core has re-armed, and an error
  answer from the core for a request that a core reset left unarmed. The
  interface (Resets) gives the behaviour of both releases.
* The testbench change is ``eco/tb.patch``: fabric resets in every bridge
  state at three clock ratios in the counted ``fab_reset`` run, which fails
  on release 1.0 (run e0). The constraints change only in their comments.
* The layout change: 164 cells added and 101 removed in a 44 x 17 um area by
  the bridge, no cell moved or resized, 410 nets routed again, all checked
  by sign-off's ``[frozen]`` comparison with release 1.0 and by the goals
  derived from the change.

============================  =================  =================  =================
figure                        limit              release 1.0, s8    release 1.1, s8
============================  =================  =================  =================
setup, SS, functional mode    no negative slack  +28.0 ps           +28.0 ps
setup, SS, shift mode         no negative slack  +576 ps            +553 ps
hold, FF, both modes          no negative slack  +9.9 ps            +9.7 ps
power, full load (TT)                            68.0 mW            68.0 mW
static IR drop                2.5% per rail      1.06%              1.06%
latency L                     554 cycles         551 cycles         551 cycles
============================  =================  =================  =================

How to rebuild it
-----------------

From a fresh clone of ``bafa1ac``, with ``build`` a link to an empty folder::

   make release

rebuilds release 1.0 from the RTL and signs it off with the release bars
beside its own checks, builds release 1.1 on its routed database
(``make eco-layout``), signs that off with the release bars against the same
locked limits beside its own checks, and builds and checks release 1.1's
hand-over set (``make eco-views``). It took 108 minutes here (run s8) up to
its last step, the failing cases of the view check, which stopped on a
damaged-report case that named release 1.0's layout path only; that step
passed when run again on s8's views after the case was widened (commit
``be09c3f``). ``make final`` alone builds release 1.0, ``make eco-layout``
release 1.1 from it, and ``make views`` release 1.0's hand-over set.

What stays open
---------------

* The top level has not accepted the abstract.
* Our own proof of release 1.1's final netlist against the patched RTL ends
  undecided (``tb/pending``); sign-off's equiv proves it equal to the
  resynthesized patched RTL.
* A later commit fixes the order in which the ECO's edit stage connects the
  changed endpoints; a rebuild there differs from s8's layout only in the
  order of the pins in one net's line of the DEF.
* After a core reset with no access in flight, at clk_fab below about a
  sixteenth of clk_core, ``CORE_RESET_SEEN`` may stay clear.
* The open points of release 1.0 below, except the clock ratio of the
  bridge, which release 1.1 removes.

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
