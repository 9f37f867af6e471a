Design review
=============

The plan was reviewed against the requirements before design work began, by
reading only, and again later with the cases marked S below. The cases
marked C came from reading the signed-off design's records, pictures,
constraints and sign-off configuration, with no flow run. The cases marked
E came from the review of the release 1.1 change to the register bridge:
its plan and RTL went, with the requirements, to a review that had no part
in the change, which worked each case through the RTL edge by edge at
clk_core a third of, equal to, 3.07 times and ten times clk_fab, and ran
small simulations of its own with a synchronizer model that resolves at
random. The cases marked G came from the review of the first plan of the
1474.56 MHz grade, worked from sign-off's timing of release 1.0 at the new
period, and those marked F from the review of the grade's section of the
specification, which re-timed the placed and routed trial of release 1.1's
RTL at 678.17 ps read-only and ran small syntheses and arithmetic checks of
its own. The cases marked P came from the review of release 2.1's section
of the specification and its RTL patch, which ran sign-off's power,
placement and clock checks and the power breakdown by unit on a copy of
the trial layout (the layout of run t6), and small simulations of the
delay lines against release 1.1's. The cases marked K came from the review
of release 2.2's spare plan and placement script, which read release 2.1's
sign-off timing, measured the placed, clock-tree and final layouts of the
first release 2.2 trial and timed single spare cells put into real paths of
that trial at 0 to 40 um, with no flow step or sign-off of its own. The
fixes of the K rows went into the specification and the second layout
(run k2). The cases R10 to R14 came from the review of release 2.3's section of the specification and its RTL patch,
which worked the cases through the patched bridge and ran small
simulations of our own of the core reset unit, the bridge and the AHB slave
(random core and fabric resets, accesses, ``FAB_STATUS`` writes and clk_fab
stops, at clk_fab equal to the specified 400 MHz, a third, a sixteenth and
a sixty-fourth of clk_core and 2.7 times clk_core (clk_core at 678 ps,
clk_fab half periods drawn up to a sixteenth longer), with a synchronizer
model that resolves a changed input either way, and directed fabric-reset
offsets with the bridge's own synchronizer). Case R15 is a failure of
release 2.3's bridge at a slow clk_fab, worked through its RTL and
reproduced in simulation. Case R16 is the length of release 2.4's level at
the specified clocks, measured with the bench against the end stated for
release 2.3. Each finding was worked as a concrete case. The table keeps the failing case, its
severity, the fix that went into the specification and the test or run
that covers it. Where a covering test or run is still open, the row says
so, and the README lists it among the open points.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the core in reset, the gate-enable flops reset to idle, every
       unit gate is closed and no gated flop sees the edge that would reset
       it. Treadys and configuration stay unknown after reset.
     - high
     - Every gate enable is ORed with its unit's reset copy, the internal
       core reset lasts at least 16 cycles, leaf gates give reset priority.
     - Bench run ``core_reset`` (non-default registers, reset while idle,
       read back every register), passing. ``make reset-x``: no unknown
       output or register after one-cycle resets from all-X, passing; it
       fails on a copy with one reset removed. In four states an unknown
       gate enable lets clock edges through, so that run alone cannot show
       a missing enable OR; the bench's runs from random starts can.
   * - R2
     - A reset synchronizer on ``rst_fab_n`` lets the master leave reset
       two edges before the slave, so the first write completes OKAY with
       no effect. A registered tready still high at the reset edge
       completes a beat that is then lost.
     - high
     - ``rst_fab_n`` is HRESETn and used directly. Treadys fall one stage
       ahead of the capture unit's reset.
     - Bench runs ``core_reset`` and ``fab_reset``: access and beat in the
       first cycle after each reset, no beat taken from E0 + 2. Both pass.
   * - R3
     - A toggle handshake replays or tears an access when either domain is
       reset alone; a short core reset can be missed by the fabric.
     - high
     - Four-phase level handshake, held fields not reset, core reset
       stretched and sent to the fabric as a level, ERROR while it is seen,
       core re-arms after seeing the request low.
     - Bench run ``bridge_sweep`` (54 core-reset offsets over a read and a
       weight write, fabric resets over both) with a watchdog on
       ``hreadyout``, passing.
   * - R4
     - Pairing by tvalid timing pairs feedback beat 129 with reference
       beat 1 when a register slice on the feedback has filled.
     - high
     - Pairing by transfer order with the count D, ``fb_tready`` only for
       the partner of reference beat 4m.
     - Bench run ``fb_slice`` on eight blocks, every block matching the
       model, passing.
   * - R5
     - 720 ps of logic per stage leaves no room for clock-to-Q, setup and
       OCV; the first twiddle multiplier stage needs about 640 ps.
     - high
     - About 600 ps a stage inside a unit, 550 ps between units, 530 ps on
       a gate enable; four stages per twiddle multiplier.
     - Placed WNS +17.7 ps at SS with scan flops (run p7); sign-off slack
       and clocks pass on the routed design, setup +28.0 ps, hold +9.9 ps,
       gated subtrees within 3 to 21 ps of skew (run r2).
   * - R6
     - The weight macro does not fit in the east column beside the three
       spectra macros, and west of them it blocks their pins.
     - medium
     - Weight macro on the south edge east of the FFT macros, pins facing
       east; channels of at least 14 um beside pin edges.
     - ``make check-floorplan`` in CI (channels of 14 um, orientation),
       ``signoff --early`` taps, no global-route overflow at the end of
       global routing (run r2).
   * - R7
     - With spectra numbered from 0 the entry count per spectrum reads
       k + 2; at K = 5 a block leaves about 70 cycles of margin.
     - medium
     - Count restated from 1 (k + 1 entries for spectrum k), the lane
       switches entries with no idle cycle.
     - Assertion in the Gram lane in every bench run; the workload run at
       K = 5 spaces blocks 4,550 cycles apart and folds each one.
   * - R8
     - Stage-local control copies in the ungated sequencer leave 500 to
       600 always-on flops, 93 to 95% gated.
     - medium
     - Copies live in their own units behind their gates; the sequencer's
       counters get a run gate.
     - ``scripts/check_gating.py``: 99.1% on the synthesized netlist, and
       on the routed one in ``make slvt``.
   * - R9
     - 9,500 um2 in 160 x 115 um is 51.6%, and the scan swap adds about
       620 um2 after sizing.
     - medium
     - Core sized from cell area with scan flops, taps and macros over
       0.54, snapped to rows and sites.
     - ``make check-floorplan``: 53.9% start utilization from the netlist
       with scan flops, 54.7% placed.
   * - S1
     - While spectrum k is written, the lane reads an older spectrum in the
       same macro; the same word can be read and written in one cycle and
       the read result is undefined on the macro.
     - high
     - A write whose word the lane reads in that cycle is held one cycle in
       the spectra store. The macro model returns unknown data for a
       same-word read and write.
     - Assertions in the spectra store in every bench run; the unit bench
       swept all 512 bin offsets at K = 3, 4 and 5 and held 951 writes
       without a conflict.
   * - S2
     - After an abort the capture re-armed with both treadys high and
       paired a waiting feedback beat with the wrong reference beat.
     - high
     - The count D survives an abort; pairing continues in transfer order.
     - Bench run ``stream_errors`` (feedback beat waiting in a FIFO when
       the reference has a gap; the next block matches), passing.
   * - S3
     - Treadys low between blocks leave old beats waiting that pair wrongly
       when the capture is armed again.
     - high
     - Beats are accepted and discarded in pair order between blocks and
       while stopped.
     - Bench runs ``idle`` and ``workload``, whose monitor checks the
       pairing rule in every cycle, passing.
   * - S4
     - After a one-cycle fabric reset an acknowledge from before the reset
       completes a new read with old data.
     - high
     - After a fabric reset, core-window accesses wait with the request low
       until the bridge has seen the core side idle.
     - Bench run ``fab_reset`` (one-cycle pulse, read in the first cycle
       after), passing. The slave waits seven clk_fab cycles after a
       fabric reset and also waits for the core's busy level to fall.
   * - C1
     - The signed-off layout had been built in a work tree, and no
       ``make signoff`` had started from a clean checkout, so a rebuild that
       differed from it would have gone unseen.
     - high
     - ``make signoff`` run end to end from a fresh clone with an empty
       ``build``, the record check comparing its figures with
       ``runs/signoff.csv``.
     - Runs s4 to s6 (Whole sign-off runs on the routed design). s4 rebuilt the layout of r2
       exactly and failed only the record check, on the workload's start
       time, which the bench's new idle gap had moved; s5 wrote the record;
       s6, again from a clean clone, gives SIGNOFF PASS with the record
       compared, and every own check passes.
   * - C2
     - The run gate stuck open survived the mutant check: it breaks the
       idle-power target, but no port shows it, and the specification did
       not say when a gate must be closed.
     - medium
     - The specification states when each unit gate is closed (Clocking,
       gating and reset). A watch on the unit gate cell, in a second build
       of the bench, fails a run when a gate is open in an idle window.
       Each other survivor is proved or argued, and a second draw was run.
     - Mutants after the gate-closing check: the watch fails on RTL with the run gate forced
       open; runs m1 (27 of 30, 20 of 20) and m2 (seed 7, 29 of 30, 15 of
       20); ``make mutant-proofs``. Mutants 92, 94 and 102 are argued
       only; seed-7 mutant 101 is proved only at the outputs the sums read;
       mutant 0 is caught by ``make abort-flush``.
   * - C3
     - The handed-over netlist comes after the clock tree, hold repair and
       the ECO stage, and only the placed netlist was proved equal to the
       RTL; the sign-off comparison of the RTL rests 1,378 of its points on
       random simulation.
     - high
     - The final netlist is proved equal to the RTL, scan held off, as a
       step of ``make signoff``; an undecided or timed-out proof fails it.
     - ``make equivalence-final`` in runs s4 and s6: EQUIVALENT, 1,013 compare
       points, no hint or cut point needed. ``make equivalence-final-test``:
       the irq output buffer turned into an inverter ends NOT-EQUIVALENT.
   * - C4
     - The DRC check drew 47 of the die's 234 windows, so most of the die
       had never been checked against the deck.
     - medium
     - Ten more draws (``--seed`` 1 to 10); a marker would be fixed at its
       cause in the flow.
     - Runs d1 to d10 (DRC coverage over eleven draws): no judged marker.
       The eleven draws reached 176 windows (75.2%); 58 (24.8% of the die)
       were reached by none, 33 of them mostly standard cells; the README
       lists this as a limit of the check.
   * - C5
     - The record named only the worst slack, so a later speed grade would
       start without knowing which paths limit the clock.
     - low
     - The ten worst setup endpoints at SS and hold endpoints at FF, with
       unit, stage, cause and the first change to try, in the sign-off
       record.
     - Run s6, ``scripts/worst_paths.py`` (Whole sign-off runs on the
       routed design, Worst paths).
   * - V1
     - The constraints view was a copy of the project's SDC, which sources
       the sign-off command's Tcl procedures for its port budgets, so the top's
       timer could not read it alone.
     - high
     - One constraints view per mode and corner, written by sign-off's
       timer after reading the project's SDC on the routed block: clocks,
       uncertainties, derates, case values, port delays with their
       reference register, crossing bounds, nothing sourced.
     - Release run s7, ``make views`` and ``make check-views``: each of the
       six views, read alone in a fresh timer session that refuses to
       source anything, gives sign-off's worst setup and hold slack of its
       mode and corner within 0.05 ps. ``make check-views-test``: a view
       that sources those procedures, one without the case value, one missing a
       port delay and one with 5 ps less uncertainty each fail.
   * - V2
     - The Liberty views read sign-off's parasitics when a run had left
       them and the flow's otherwise, which gave minimum periods 6 ps
       apart, so a view depended on what the build folder held.
     - high
     - ``make views`` builds only from a whole sign-off run that passed on
       this very final.def and final.gds, takes its parasitics for each
       corner and hands them over, and never falls back. The Liberty views
       are written by sign-off's own timer, since the layout tool's timer
       was found to give the same worst path 25 ps less slack.
     - Release run s7: the slow view's clk_core minimum period is 785.8 ps,
       the period less sign-off's 28.0 ps of slack; the integration notes
       say what it counts. ``make check-views-test``: a failed run and a
       run on another GDS stop the views; the period of the earlier views
       (810.5 ps) fails the check.
   * - E1
     - After a fabric reset the bridge waited a fixed 7 clk_fab cycles before
       raising a request, which needs at least three clk_core edges in every
       clk_fab cycle. With clk_core slower, the core still holds the request
       that the reset cut when the count ends, and the next read completes on
       that request's acknowledge with its read data.
     - high
     - Release 1.1: the count is replaced by a flush handshake with the core
       (rows E7 and E8 give its final form), which holds at any ratio of
       the clocks.
     - Bench run ``fab_reset`` of release 1.1 (sign-off counts it): after
       the old fabric-reset cases, fabric resets in every bridge state and
       in the handshake, each with an access in the first clk_fab cycle
       after the reset, at clk_core equal to clk_fab, at a third of it, and
       at 3.5 clk_fab periods turning equal to clk_fab. It fails on the
       release 1.0 RTL with 12 stale reads (run e0) and passes on 1.1.
       ``make bridge-proof``: the AHB slave and the bridge of release 1.1 on
       two free clocks with free fabric and core resets and no ratio
       assumption, proved (a read that completes OKAY returns the core's
       answer to an access with its own fields launched after it was
       accepted, each raised access is taken up once, none after its
       response, and held fields never change under the core). The same proof fails on release 1.0 with a stale read.
   * - E2
     - A core reset of 16 clk_core cycles that falls between two clk_fab
       edges (clk_fab below about a sixteenth of clk_core) is never seen by
       the fabric. A request in flight then waits for ever with
       ``hreadyout`` low, since the core re-arms only after seeing the
       request low.
     - high
     - Release 1.1: the core answers a request that it sees while not armed
       with an error, so a raised request always ends. The level sent to the
       fabric (``core_held``) lasts until the core has re-armed. With no
       request in flight a core reset can still pass unseen at such a
       ratio, so ``CORE_RESET_SEEN`` may stay clear; that is stated in the
       interface and listed as open.
     - ``make bridge-proof``: the AHB slave and the bridge of release 1.1 on
       two free clocks with free fabric and core resets and no ratio
       assumption, proved (a read that completes OKAY returns the core's
       answer to an access with its own fields launched after it was
       accepted, each raised access is taken up once, none after its
       response, and held fields never change under the core). Bench runs ``core_reset`` and ``bridge_sweep`` pass on 1.1.
       Release 2.3 closes the case with no access in flight: every core
       reset sets ``CORE_RESET_SEEN`` at any ratio (specification, Release
       2.3). Covered by the bench run ``core_reset_slow`` at clk_fab of 64.5
       clk_core periods, which fails on release 2.2's RTL (a fault of
       release 2.3's sign-off) and passes on 2.3's, and by the bridge
       proof's check 5, which release 2.2's bridge fails (``make
       r22-bridge-fails``). Releases 1.1 to 2.2 keep the case open. Release
       2.3 leaves two cases at a slow clk_fab, which release 2.4 closes
       (R15); with its observer corrected, check 5 passes on release 2.4's
       bridge (``make r24-bridge-proof``) and fails on 2.3's.
   * - E3
     - With the bridge's reset shorter than the stretched core reset, the
       core re-arms while the fabric still sees the core out of reset, takes
       up a request raised in that window and carries it out, and the
       fabric then answers it with ERROR.
     - high
     - Release 1.1: the core side re-arms only once the stretched reset has
       ended, and the fabric no longer ends a raised request (row E8). In
       the block the bridge's reset already ends one clk_core cycle after
       the stretched reset, so the case could not arise there.
     - ``make bridge-proof``: the AHB slave and the bridge of release 1.1 on
       two free clocks with free fabric and core resets and no ratio
       assumption, proved (a read that completes OKAY returns the core's
       answer to an access with its own fields launched after it was
       accepted, each raised access is taken up once, none after its
       response, and held fields never change under the core). The proof lets the bridge's reset follow the stretched reset
       by one clk_core cycle, as in the block.
   * - E4
     - A ``FAB_STATUS`` read in the first clk_fab cycle after a fabric reset
       returns ``CORE_IN_RESET`` as 0 while the core is held in reset, since
       the fabric's synchronizer restarts at 0.
     - medium
     - Specified: ``CORE_IN_RESET`` and ``CORE_RESET_SEEN`` read 0 for the
       first two clk_fab cycles after a fabric reset. No design change.
     - Interface, Resets. ``make fab-status``: reads of ``FAB_STATUS`` in the
       first and second clk_fab cycle after fabric resets of 1, 2 and 5
       cycles with the core held in reset, at eight clock ratios, on release
       1.1's and the grade's sources, passing; ``make fab-status-test``: a
       copy whose ``CORE_RESET_SEEN`` or ``CORE_IN_RESET`` keeps its value
       across the fabric reset fails it.
   * - E5
     - The plan gave the handshake as about 4 clk_fab plus 6 clk_core cycles,
       which is right only at the specified ratio and leaves out a request
       that the core had already taken up.
     - low
     - The interface gives a bound: 14 clk_fab plus 12 clk_core cycles for
       the handshake of release 1.1, plus the time the core needs to finish
       a request it had taken up.
     - Interface, Resets. Bench run ``fab_reset`` times only whole accesses
       and catches a hang with its watchdog. The bound is derived, not
       measured.
   * - E6
     - The plan said that accesses after a core reset complete normally,
       while every access waiting while ``CORE_IN_RESET`` is seen gets
       ERROR, about 50 clk_fab cycles at a third of the clock ratio.
     - low
     - The interface states the ERROR window after a core reset.
     - Interface, Resets. Bench run ``core_reset`` (accesses during and after
       a core reset), passing.
   * - E7
     - Found by the two-clock proof of the first 1.1 bridge, whose flush
       rose at the fabric reset: three one-clk_fab-cycle fabric resets with
       the clocks about equal. The second comes before the core has seen
       the first flush fall, the fabric takes the core's answer to the first
       flush as the answer to the second, and a read cut by the third reset
       completes on its acknowledge (``hrdata`` 0x100 for a read of 0x300).
     - high
     - ``flush`` starts low after a fabric reset and rises only once the
       core's ``flushed`` has been seen low, and the synchronizer of
       ``flushed`` resets to 1, so that every level the fabric acts on was
       set by the core after the reset.
     - ``make bridge-proof``: the AHB slave and the bridge of release 1.1 on
       two free clocks with free fabric and core resets and no ratio
       assumption, proved (a read that completes OKAY returns the core's
       answer to an access with its own fields launched after it was
       accepted, each raised access is taken up once, none after its
       response, and held fields never change under the core).
   * - E8
     - Found by the same proof: a core reset that the fabric sees late. The
       fabric raises a request while the core is already out of reset,
       then sees ``CORE_IN_RESET`` and answers ERROR, while the core,
       re-armed on a view of the request taken before the raise, carries
       the request out afterwards.
     - high
     - A raised request is never ended by the fabric. The core answers a
       request that it sees while not armed with an error and does not
       carry it out, and the request synchronizer is not reset, so that the
       core sees at once after its reset whether a request is up.
     - ``make bridge-proof``: the AHB slave and the bridge of release 1.1 on
       two free clocks with free fabric and core resets and no ratio
       assumption, proved (a read that completes OKAY returns the core's
       answer to an access with its own fields launched after it was
       accepted, each raised access is taken up once, none after its
       response, and held fields never change under the core). Two wrong changes fail the proof: a flush that falls
       without the core's answer, and the release 1.0 abort of a raised
       request.
   * - G1
     - The grade's first plan changed only the stage counter in the
       butterflies, but 309 butterfly and delay-line endpoints start at a
       data register: ``u_fft.u_stage1.out_re[15]`` from ``u_delay1.dout[0]``
       loses 135.6 ps and goes from +57.5 to -78.2 ps (17-bit add, rounding
       increment and saturation in series). A stage more per butterfly gives
       L = 560 > 554.
     - high
     - Planned: the rounding increment into the adder's carry-in and
       saturation from the carry-out. Not needed in the end: with repair at
       678.17 ps no butterfly or delay-line endpoint fails at placement in
       run t1, and the butterflies are release 1.1's.
     - Run t1, class table (no butterfly among the 243 failing endpoints).
       Grade sign-off slack (runs g1 and s9): the worst butterfly endpoint,
       stage 7 into stage 8, +26.8 ps. ``make grade-latency``: L = 551.
   * - G2
     - The lane's ``product_re``, the weighted operands and the basis
       magnitude each add four products, eight vectors in carry-save form;
       two 4:2 levels (about 320 ps) and a 35-bit adder (at least 265 ps)
       exceed 535 ps, and those stages already miss
       (``u_lane.product_re[26]`` -76.6 ps, ``u_basis.g_floor_re[16]``
       -71.5 ps, estimated from release 1.0).
     - high
     - Each product stage reduces its rows to carry-save vectors in the stage
       register (three in the lane, four in the basis generator, two in the
       twiddles), and each receiving stage is built for its own vector count
       (specification, Release 2.0). The lane gains one stage and the sums
       one, outside L; the basis generator keeps its 7 stages.
     - Testbench: ``bench_block_cycles`` 4,556 of 4,600 (runs g1 and s9).
       ``make grade-latency``: L = 551 of 554. Run t3 and the freeze run,
       placed class tables.
   * - G3
     - The first class table missed about 210 endpoints: the twiddle ROM
       read ``u_twiddle1.w_im[2]`` from ``count[2]`` (-32.5 ps, about -172 ps
       with recoding moved there), ``u_sums.add_old_re[21]`` from
       ``u_lane.fold_entry[0]`` (-12.8 ps), the one-cycle accumulator
       ``u_lane.bin_sum_re[41]`` (-37.7 ps) and ``u_csr.error_count[14]``
       (-23.5 ps), all estimated from release 1.0 at the new period.
     - medium
     - The class table is rebuilt from every failing endpoint of a placed
       run at 678.17 ps (run t1). The twiddle multipliers do without
       recoding (AND rows of the coefficient), so the ROM read is unchanged;
       the bin accumulator keeps a carry-save sum; the sums' 48-bit add is
       split at bit 24 with the carry registered.
     - Run t1, class table of all 243 failing endpoints: none of these four
       among them once repaired. Grade sign-off slack (runs g1 and s9).
   * - G4
     - The registers that gain a carry vector, about 1,540, add about
       560 um2, which in release 1.1's fixed outline gives about 56.7%
       starting utilization against 54%.
     - medium
     - The grade is not a drop-in: its outline is derived at its own RTL
       freeze at 54% and 1.4:1 with the same edges and pin order, and its
       die area then joins the grade's sign-off as a goal.
     - ``make grade-ci-place`` (floorplan check on the placed design).
       Sign-off goal ``die_area_um2`` (runs g1 and s9).
   * - G5
     - With ``cells = 112000`` the size check lets synthesis hold 1.5 times
       that, three times the planned 56,000 cells.
     - low
     - No change: the figure is twice the level's own estimate, as for
       release 1.0, because synthesis settings alone move the count by
       half.
     - Run table: cells of every grade run against 56,000 (t1 57,310 placed,
       g1 58,527 placed and 62,015 routed).
   * - F1
     - Carry-save output of single products puts a 4:2 level into receiving
       stages that have no room: the twiddle half sum ``imag_low`` (+7.9 ps
       placed in t1) would reach about -84 ps, the basis ``g_floor``
       (+1.6 ps) with eight vectors and a 32-bit adder about -104 ps, and
       ten of t1's failing endpoints are sum stages, not product stages.
     - high
     - The cross-product compression moves into the product stage: each
       twiddle half sum reduces both products' rows to one sum and carry
       pair before its adder, the basis magnitude and the x g and x h
       products reduce their rows and correction rows to four vectors, and
       the lane compresses six vectors to two before the weighted operand's
       add. The specification states each receiving stage's vector count.
     - Runs t3 and the freeze run: placed slack of every sum stage (worst
       twiddle full sum +19.9 ps, basis fifth-order high sum +26.0 ps in
       t3). Grade sign-off slack (runs g1 and s9).
   * - F2
     - The twiddle full sum ``imag_high[0]`` to ``imag_sum[32]`` is at
       -8.3 ps placed, almost all SLVT already, and no change touched it.
     - high
     - The half-sum stage now leaves one sum and carry pair for each output,
       so the full-sum stage is a single 33-bit add.
     - Run t3: worst twiddle full sum +19.9 ps placed. Grade sign-off slack
       (runs g1 and s9).
   * - F3
     - Sum and carry vectors sign-extended one by one give wrong sums: a
       17 x 9 product split into 26-bit vectors and extended separately
       fails 919 of 200,000 random cases (a = -45828, b = 191 gives
       58,355,716 for -8,753,148).
     - high
     - No vector is sign-extended: sign bits of rows are inverted and one
       constant row per product makes up the difference, and each vector is
       kept at the width of the final sum (twiddle 33, lane 42, basis 32 and
       35 bits) or with bits that are zero for every input left out.
     - FFT and back-end unit benches on the grade's sources (random and
       extreme samples), front-end unit bench at K = 3 to 5, the testbench's
       ``saturate`` and ``maxsum`` cases, all passing; sign-off equiv and rtl
       on the grade's netlists (runs g1 and s9).
   * - F4
     - The plan forbade any stage inside L, although L has 3 spare cycles
       that the basis generator could take, and it did not count that a
       stage inside L also costs the block a cycle.
     - high
     - The specification states both costs of a stage inside L and allows
       the basis generator up to 3 more. The basis generator kept its 7
       stages, so none was spent.
     - ``make grade-latency``: L = 551. Testbench ``bench_block_cycles``
       4,556 (runs g1 and s9).
   * - F5
     - A root gate's enable loses the gate's early clock: ``u_seq.en_sums``
       is clocked 208 ps after ``u_cg_sums``, and with the gate's 85 ps
       enable setup about 250 ps of logic are left, not 490 ps.
     - medium
     - The specification budgets a root gate's enable from its own clock
       arrival: one register and the reset NAND, placed beside the gate by
       the tree step, which also takes repair buffers off that path.
     - Sign-off gating slack in every grade run (t2 onwards passing).
   * - F6
     - The stream input budget was overstated: the reference register sits
       on another gated branch (about 38 ps, not 13 ps, of early derate and
       skew), and hold repair puts 90 to 115 ps of buffers on each stream
       input at 0 ps minimum delay, so about 150 ps are left for logic.
     - medium
     - The budget is restated in the specification with the hold padding.
       The handshake meets it without a change: ``ref_tvalid`` to
       ``u_capture.ref_tready`` has +38 ps placed in t3.
     - Sign-off port budgets and setup slack at SS (runs g1 and s9): the
       handshake is the grade's worst setup path, ``fb_tvalid`` into
       ``u_capture.pair_level[2]`` at +22.1 ps.
   * - F7
     - The lane's bin accumulator is a 42-bit one-cycle loop at +5.8 ps
       placed, about -10 to -14 ps at global route, which no added stage
       helps.
     - medium
     - The accumulator keeps its sum in carry-save form and the fold makes
       the final add.
     - Run t3: ``u_lane.fold_re`` +20.7 ps placed, no accumulator endpoint
       under +49 ps. Back-end unit bench and testbench passing.
   * - F8
     - In the flow's mode ``scan_en`` was timed with 330 ps, which leaves
       about 58 ps for its tree to 10,400 pins and 650 gates; it was the
       worst path of t1 at global route (-25.3 ps) and took the repair's
       effort.
     - medium
     - The flow's mode gives ``scan_en`` no outside budget, with its reason
       in the constraints; the two signed-off modes hold it constant.
     - Run t2: placed WNS from -26.9 to +15.4 ps with the same RTL, and
       SLVT from 14.2% to 13.5%.
   * - F9
     - The AHB-Lite figure of 709 ps leaves out the gate's setup and the
       clk_fab tree: ``haddr[0]`` to ``clockgate$_3/ENA`` has about 585 ps.
     - low
     - Figure corrected in the specification; the path uses 250 ps.
     - Sign-off setup slack and port budgets (runs g1 and s9).
   * - F10
     - 15 of the 68 stream pins faced the capture buffer: the pin span
       started at 43.9 um, below the buffer's top edge and halo at 45.2 um.
     - low
     - The grade's stream pins start 15.12 um above the capture buffer
       (halo and a 14 um channel), inside the middle third of the west edge.
     - ``make grade-ci-place`` (floorplan check) on the placed design; routing with no
       violation (runs g1 and s9).
   * - P1
     - Synthesis does not gate a ring word once: the leaf gate's drive splits
       each 32-bit word into five gates (7, 7, 6, 6 and 6 registers), so
       the FFT gains 295 leaf gates whose clock pins toggle in every FFT
       cycle, and the rings take 1,013.6 um2 against 865.5 um2 in release
       2.0 (+148 um2, not +60).
     - medium
     - Five gates a word kept: one gate a word needs a limit on the bits
       behind a gate in synthesis settings that every release shares. The
       specification states the five gates and the measured area.
     - Breakdown of run g2 against s9: rings +148 um2 and -2.13 mW.
   * - P2
     - The table of expected gains left out the larger clock trunk (42 to
       147 cells, +0.54 mW) and more repair buffers (+0.41 mW), and
       counted the tree's saving twice, since run t2 already had the lane's
       smaller tree; it promised about 23.9 mW and 9,010 um2.
     - medium
     - The table is replaced by the measured rows of run g2 against s9 by
       unit, and the margin is stated (1.14 mW, 327 um2, glitch power not
       counted).
     - Sign-off goals ``power_mw`` (76.0) and ``cell_area_um2`` (9,450) of
       release 2.1 (runs g2 and the release run).
   * - P3
     - The outline was sized anew at every run and never frozen; only
       release 2.0's die goal (24,277 um2) held it, which any release 2.1
       outline passes. Release 2.0's outline cannot be kept: 11,275 um2 of
       cells, taps and macros in its 22,930 um2 core is 49.2%.
     - medium
     - Outline frozen at release 2.1's RTL freeze (170.856 x 123.120 um
       core, 175.176 x 127.440 um die), its die area a goal of release
       2.1's sign-off (22,325 um2); the specification and integration notes
       say that release 2.1 is not a drop-in for release 2.0.
     - Sign-off goal ``die_area_um2`` of release 2.1; ``make r21-ci-place``
       (floorplan check).
   * - P4
     - With the grade's CI lane given to release 2.1, release 2.0 lost its
       bench and its ``--early`` run in CI, though it must still rebuild.
     - medium
     - CI runs release 2.0's bench and placement with checks and
       ``--early`` in a lane of its own beside release 2.1's.
     - ``make ci`` (three lanes).
   * - P5
     - With ``BUFx4`` at the head of each gated branch the tree reaches the
       unit gates 250.5 ps before the last register (release 2.0: about
       200 ps), and the tree step shows 276.9 ps of setup skew from
       ``u_seq.en_fft`` to ``u_cg_fft``, which the plan did not budget.
     - low
     - The specification states the root buffer and recomputes the enable's
       budget: about 318 ps less derates for clock-to-output and the NAND.
     - Sign-off setup slack of release 2.1 (+21.5 ps in run t6, and runs g2
       and the release run).
   * - P6
     - The list of new paths missed the memory delay lines' gate enables
       (bit 0 of the stage count to 15 leaf gates a line) and that each
       ring decoder output drives five gate enables.
     - low
     - Both added to the specification's timing of the new paths.
     - Placed slack of the freeze run (worst endpoint in the basis
       generator, not in the FFT) and sign-off setup slack.
   * - P7
     - Release 2.1 drops release 2.0's register clones, but no clone record
       of release 2.1 existed, though its hand-over set names one.
     - low
     - Clone record of release 2.1 written: no register cloned, with the
       placed slack of the registers that release 2.0 had cloned.
     - Run record "Register clones of release 2.1"; ``make r21-views``.
   * - K1
     - The reach of 40 um rests on 33 ps for the spare gate, which is an
       LVT ``AO21x1`` at SS (32.3 ps at 30 ps of input slew and 1.5 fF). The
       spares are RVT (``AO21x1`` 42.2 ps, ``AO22x1`` 50.1 ps), and the wire
       term leaves out the slew that an x1 gives on 40 um of wire and a pin
       (117 to 124 ps at SS). Timed on the trial with placement parasitics, a
       register input with 139.3 ps of slack and an ``INVx1`` driver
       (``u_basis.fifth.square_g_low[11]``, west edge) takes a spare gate
       40 um away at -7.5 ps (``AOI21x1``), -16.2 ps (``NAND2x1``) and
       -40.8 ps (``AO22x1``), and ``AO22x1`` fails at 30 um already
       (-4.9 ps). The trial's worst distances are 38.0 um (``OAI21x1``)
       and 38.1 um (``TIEHIx1``), both on the west edge.
     - high
     - Spare gates, buffers, clock gates and ties in LVT, a grid of 6 x 4
       tiles (24 groups, farthest tile point 29.6 um) and a reach of
       35 um, with the timed insertions above in the specification's
       derivation. Release 2.2's final layout (run k2) has every kind
       within 34.0 um.
     - ``make r22-spares``: the worst distance to each kind on the final
       layout against 35 um, failing on a copy without group 12
       (39.7 um) and on a cut tie. Not covered: a timed insertion of each
       kind at 35 um on release 2.2's layout; the insertions above are
       from the first layout, in RVT at 30 and 40 um and in LVT between.
   * - K2
     - In release 2.1's sign-off at SS, 7,438 of the 10,249 clk_core
       register inputs (72.6%) have a fifth of the period spare. The other
       2,811 (FFT 1,587, Gram lane 471, basis generator 449, sums 170) have
       less, 2,174 of them under 100 ps. The worst points of the grid lie
       over the basis generator, where only 11 of the 86 registers within
       10 um of the west edge between y 55 and 72 um have 135.6 ps in the
       trial's clock-tree database. A fix
       to any of the others can take no spare gate at the group's distance,
       and the plan does not say so.
     - medium
     - The specification gives the share by unit and states that a fix to a
       register input below a fifth of the period needs a group within
       about 10 um, or is not a metal-only fix.
     - Specification, Release 2.2, Spare plan. The share was taken from
       release 2.1's sign-off and not measured again on release 2.2.
   * - K3
     - A two-flop synchronizer into clk_fab needs two clk_fab flops, and a
       group has one. The nearest two are 30.5 um apart, and from some
       points the second is 64.9 um away, each behind a gate of its own.
       Twenty clk_fab gates spread over the core also stretch the clk_fab
       tree, which served only the north-east in release 2.1. In the trial
       the routed mean clk_fab latency at SS rose from 144.1 to 217.7 ps,
       the clk_fab chain's distance from flop to flop from 445 to 1,125 um,
       and that chain now ends on ``spare04_fab_flop`` at (156.2, 16.7) um
       while its ``scan_out`` pin sits on the north edge at x 78.8 um. The
       top sees the latency, so release 2.2 is not a timing drop-in for
       release 2.1 although its pins are.
     - medium
     - clk_fab spares only in the 4 groups nearest the most clk_fab flops,
       two flops and a tied-off clock gate each, and their reach measured
       from the clk_fab flops.
     - ``make r22-spares`` (clk_fab kinds within 27.8 um of every clk_fab
       flop); run k2: clk_fab arrival at SS 133.2 ps against release
       2.1's 132.5 ps, and chain 7 ends on a bridge register. Sign-off
       does not hold the clk_fab arrival to release 2.1's; the
       integration notes give both.
   * - K4
     - Two chains of the trial end on spare flops, chain 5 on
       ``spare03_core_flop_3`` and chain 7 on ``spare04_fab_flop``. A fix
       that makes either the first stage of a synchronizer or a register
       that drives a port puts it on a ``scan_out`` port, which the
       stitching forbids, and the chain must change, which the plan rules
       out. The stitching also knows a first stage only by its name
       (``.meta``), and a synchronizer built from spares has neither that
       name nor the synchronizer wrapper.
     - medium
     - The stitching never ends a chain on a spare flop. The fix of release
       2.3 keeps the spares' names, since sign-off's base-layer comparison
       and cell counts go by instance. Its constraints name the spare flop
       that is the new synchronizer's first stage, and its sign-off lists
       the crossing by its source register.
     - Run k2's stitching log (chain 5 ends on a weight-table register,
       chain 7 on a bridge register); ``crossings`` and ``equiv`` in
       release 2.3's sign-off.
   * - K5
     - The plan gives no figure for the spares' power. Estimated at TT with
       the clocks' rates on the clock-tree databases of both releases, the
       ungated clk_core tree grew from 40 to 58 buffers (357 to 630 uW) to
       reach the spare gates, the clk_fab tree by about 58 uW at 400 MHz,
       and the spare gates' own clock pins take about 38 uW. That is about
       0.37 mW of the 1.17 mW left under the 76.0 mW goal, all of it also
       drawn in idle (about 4.0% of full load against 2.97%). The trial's
       final layout also has 632 more hold buffers than release 2.1's
       (3,962 against 3,330), for a reason not found.
     - low
     - The spare flops are now clocked, so the specification gives their
       cost from sign-off. Run k2 has 75.41 mW against release 2.1's
       74.83 mW (clock 6.33 against 6.08, sequential 9.76 against 9.43),
       of which the spare cells themselves take 0.133 mW. Run k2 has
       3,830 cells named as hold buffers.
     - ``power_mw`` in run k2, under the 76.0 mW goal; ``make
       r22-spare-power``. The cause of the extra hold buffers of the
       first layout was not found; it is listed as open.
   * - K6
     - The check that the plan names for the final layout, the worst
       distance to each kind, does not exist, and neither do the sign-off
       configuration ``dpd_lse_1475_r22`` with its goals and port
       comparison nor the spare figures. Measured by the review on the
       trial's final layout, every kind lies within 38.1 um of every row
       site, and the groups were legalized into at most 10.3 x 1.9 um. The
       cell area is 9,233.2 um2 with 79.6 um2 of spares, under the
       9,450 um2 goal.
     - medium
     - ``scripts/check_spares.py``: the worst Manhattan distance from every
       row site (every fourth row) to each kind, the counts and ties of
       each group, and the areas, with two damaged layouts that must
       fail. The sign-off configuration ``dpd_lse_1475_r22`` holds
       release 2.1's goals and compares ports, pins, pin order and
       outline with release 2.1's final layout.
     - ``make r22-spares r22-spares-test``; run k2, SIGNOFF PASS.
   * - K7
     - A hold fix beside a macro: one spare ``BUFx2`` 9.8 um from
       ``wmask_in[0]`` of ``u_store.u_spec2`` (M4 pins on its west edge)
       adds 29.3 ps of hold at FF and costs 75.6 ps of setup at SS on the
       trial with placement parasitics. In release 2.1's sign-off 14 inputs
       of that macro have under 100 ps of setup slack (92.1 ps at worst,
       its mask field), so a hold fix there can add little more than one
       buffer's worth before setup fails.
     - low
     - The specification states that a hold fix at a macro input with less
       than about 100 ps of setup slack is not covered.
     - Specification, Release 2.2, Spare plan. Not covered by a test.
   * - K8
     - The plan says flops and clock gates are LVT like the block's own,
       but 8,652 of the block's 10,415 flops are RVT (its clock gates are
       LVT). Spare flops and gates are not dont_touch, and in the trial 11
       of the 80 spare flops were already swapped to RVT. A group's three
       clk_core flops also share one gate, so a fix that needs two enables
       in one place takes a second group or a recirculating ``AO22x1``,
       which the plan does not state.
     - low
     - Spare flops RVT as most of the block's; spare gates LVT (K1). The
       flops are now on their clock's tree without a spare gate, so no
       enable is shared.
     - Run k2's spare figures list the masters as placed.
   * - R10
     - A fabric reset whose first clk_fab edge comes 17.3 to 18.8 clk_core
       cycles after E0 of a one-edge core reset (specified clocks). At that
       edge the bridge's core side is still in reset and ``reset_shown`` is
       low, yet ``CORE_RESET_SEEN`` reads 0 after the fabric reset. The
       unreset ``u_shown_sync`` still holds the fabric's copy from before
       the fabric reset, ``reset_shown`` takes it when the bridge's reset
       ends, and the level falls at E0 + 20, before the fabric's first
       sample after its reset. The specification's "if the core is still
       waiting to be seen, the fabric sees the level after its reset ends"
       is wrong, and it rests on an internal state that no port shows.
     - medium
     - Specification, Release 2.3, Change, and interface, Resets: a
       fabric reset clears ``CORE_RESET_SEEN``, and a core reset that the
       fabric had sampled before it may leave no trace after it (at the
       specified clocks, one whose E0 lies more than about 16 clk_core
       cycles before the fabric reset's first edge); one that the fabric
       had not sampled yet sets it after the fabric reset ends. No design
       change.
     - Run ``core_reset_slow`` of release 2.3's bench: fabric resets at
       offsets after a one-edge core reset, checked against this rule.
   * - R11
     - The specification gives no bound on when ``CORE_RESET_SEEN`` is set
       after a core reset, so a check can only ask that it be set at some
       later clk_fab edge, and a reset that the fabric missed is hidden by
       the next one that it sees. On release 2.1's bridge at clk_fab a
       sixty-fourth of clk_core, one-edge core resets 400 to 3,400 cycles
       apart: 244 of 310 are seen only at a later reset's level, but only
       2 fail the plain check, at the end of the run.
     - medium
     - Specification and interface: while clk_fab runs and no fabric reset
       falls in between, ``CORE_RESET_SEEN`` is set no later than 2
       clk_core and 4 clk_fab cycles after E0.
     - Run ``core_reset_slow`` checks the bound after each core reset and
       fails on release 2.2's RTL; the bridge proof's check 5 (every core
       reset sampled high within three clk_fab edges out of reset).
   * - R12
     - The plan gives ``CORE_IN_RESET`` at the specified clocks as the
       stretched reset plus about 3 clk_core and 4 clk_fab cycles (about
       23 ns). There the fabric's copy is high at most about 9 ns after E0, before
       the bridge's reset ends at E0 + 18, so ``core_held`` still falls at
       E0 + 20 as in release 2.2. Measured with one-edge core resets:
       seen for 7.7 to 16.3 ns and down 16.2 to 21.7 ns after E0, the same
       as release 2.1's bridge (7.8 to 16.1 ns, 16.1 to 21.6 ns).
     - low
     - Specification: in release 2.3 the level ends at the later of R1 +
       19 clk_core cycles (R1 the first clk_core edge that samples
       ``rst_core_n`` high, E0 + 1 for a one-edge pulse) and about E0 + 6
       clk_core + 3 clk_fab cycles, and at the specified clocks as in
       release 2.2. Release 2.4's level is longer (R15).
     - Review's runs as above; run ``core_reset_slow`` reports the level's
       length at clk_fab of 64.5 clk_core periods.
   * - R13
     - The stated minimum of 2 clk_fab cycles for ``CORE_IN_RESET`` does not
       hold after a fabric reset. A one-cycle fabric reset cuts the copy,
       the core takes the copy from before it, and the fabric samples the
       level high once before it falls, so ``CORE_IN_RESET`` is seen for one
       clk_fab cycle (random run at the specified clocks, seed 2).
     - low
     - Specification and interface: at least 2 clk_fab cycles when no
       fabric reset falls within the level.
     - Run ``core_reset_slow`` measures the shortest ``CORE_IN_RESET``
       outside fabric resets.
   * - R14
     - The constraints find the first stages of synchronizers by the query
       ``*.meta*/D``. The fix maps ``u_shown_sync`` onto spare flops, which
       are named after their group (``spareNN_...``), so the new clk_fab to
       clk_core crossing gets no bound or hold exception and is timed as a
       path between the two clocks' nearest edges. Sign-off's crossing check
       may also not see a two-flop synchronizer there.
     - medium
     - The fix's constraints patch adds ``spare16_core_flop_1/D``, the first
       stage, to the clk_core synchronizer inputs with its bound and hold
       exception, and release 2.3's sign-off lists the crossing from
       ``u_bridge.u_reset_sync.stable``. Both flops come from group 16, and
       no chain ends on a spare flop. The spare names stay, since the
       base-layer comparison goes by instance.
     - ``crossings``, ``constrained`` and ``slack`` in release 2.3's
       sign-off.
   * - R15
     - Release 2.3's core counts the level as shown from ``u_shown_sync``,
       which may hold a copy that the fabric took before the core reset. At
       clk_fab of 64.5 clk_core periods a core reset is lost in two cases,
       with ``FAB_STATUS`` reading 0x0 for ever. At power-up, with the
       fabric's synchronizer of the level at 1 and clk_fab's first edge after
       the stretched reset, ``reset_shown`` is set before any clk_fab edge,
       the level falls, and the fabric's reset then clears the copy (about
       half of all power-up states). A core reset B that comes while the
       fabric's copy still shows reset A, followed by a fabric reset whose
       first edge is the first or second clk_fab edge after B's E0, ends the
       same way: the core takes A's copy as B's. The bridge proof's check 5
       did not see it, as its observer let a copy taken before the
       obligation settle it.
     - high
     - Release 2.4 (specification, Release 2.4): the core counts the level
       as taken only from answers that the fabric gives at an edge that sets
       ``CORE_RESET_SEEN``, from the level and ``ask`` sampled at one edge
       out of fabric reset, and waits for four answers (0, 1, 0, 1), of
       which samples taken before the core reset can give at most two. The
       level falls once they are counted, so a copy that stays high from
       one core reset into the next does not hold it up. Interface, Resets,
       gives the bound after a fabric reset. The four answers make the
       level longer than release 2.3's (R16).
     - Run ``core_reset_stale`` (``make r24-stale-reset``) at clk_fab of
       64.5 clk_core periods: power-up with the copy at 1 before clk_fab's
       first edge, and 40 placements of A, B and fabric resets of 1 to 8
       edges from the first or second clk_fab edge after B's E0, each
       checking ``CORE_RESET_SEEN``, ``irq``, the level's end and one
       core-window access. It fails on release 2.3's RTL (``make
       r23-stale-reset-fails``, a fault of release 2.4's sign-off) and
       passes on 2.4's. The bridge proof's check 5 with the corrected
       observer (only a copy sampled after the obligation opened, with no
       fabric reset before ``CORE_RESET_SEEN`` is set, settles it) fails on
       release 2.3's bridge (``make r23-bridge-fails``) and passes on 2.4's
       (``make r24-bridge-proof``).
   * - R16
     - Release 2.4 holds ``CORE_IN_RESET`` up for the four answers of its
       handshake. At the specified clocks, after a one-edge core reset that
       meets no earlier one, the fabric sees the level fall 55 to 61
       clk_core cycles after R1, where R1 + 19 clk_core + 3 clk_fab cycles
       (about R1 + 30) was stated for release 2.3. For that much longer
       after every core reset, a core-window access completes with ERROR
       and software that waits for the level to fall is held up.
     - medium
     - Release 2.5 (specification, Release 2.5): the bridge takes the core
       reset's port register and at R1 + 1 asks for the answer opposite to
       the one it sees. After a core reset that begins once the handshake
       of the one before has ended, the first change of the answer ends the
       handshake, and the level falls no later than the later of R1 + 19
       clk_core and R1 + 5 clk_core + 3 clk_fab cycles (for a one-edge
       core reset release 2.3's E0 + 6 clk_core + 3 clk_fab; for a core
       reset of P edges up to P - 1 clk_core cycles later where clk_fab is
       slower than about a fifth of clk_core). A core reset that
       meets the handshake before waits for a second change, and its level
       falls no later than the later of R1 + 19 and R1 + 8 clk_core + 6
       clk_fab cycles. The bridge proof's check 5 opened an obligation at
       every clk_core edge of the stretched level, which admits no bridge
       that ends the level at R1 + 19 at the specified clocks. It now opens
       one at each clk_core edge that leaves the port register set, and
       counts the three clk_fab edges from when the port register and the
       stretched level are both low.
     - Run ``core_reset_end`` of release 2.5's bench (``make r25-reset-end``:
       core resets of 1, 2, 5 and 40 edges at 12 placements at each of five
       clk_fab periods, each checked for the level seen high,
       ``CORE_RESET_SEEN`` set and the fall within release 2.3's figure, the
       later of R1 + 19 clk_core and E0 + 6 clk_core + 3 clk_fab cycles plus 3
       clk_fab cycles) and its short form in run 7 (``+reset_end``) both fail on
       release 2.4's RTL (``make r24-reset-end-fails``, a fault of release 2.5's
       sign-off). On release 2.5's RTL it passes (24,550 checks, 0 errors; at
       the specified clocks the fabric read the level fall 22.69 to 26.37
       clk_core cycles after R1 against 30.06; run record "Release 2.5's
       metal-only ECO"), and so does run 7 in sign-off. Open: with core
       resets of 40 to 300 edges at clk_fab 12 to 64.5 times slower,
       ``make r25-reset-end-long`` finds 132 of 192 ends after release
       2.3's figure, by up to about 2 clk_fab cycles (a listed miss in the
       README). The bridge proof's check 5 in
       its new form passes on release 2.5's bridge with checks 1 to 4 (``make
       r25-bridge-proof``) and still fails on release 2.3's (``make
       r23-bridge-fails``). Release 2.4's run ``core_reset_stale`` passes on
       release 2.5's RTL (2036 checks, 0 errors).
