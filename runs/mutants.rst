Mutants after the gate-closing check
====================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and wants 26 and 14 of them caught (bars of 85% and 70%).
Until now the default draw left four survivors. We added a check of the
gate-closing rule of the specification (Clocking, gating and reset) and ran
the draw again, then ran a second draw with ``--seed 7``. Both runs were
``signoff run --only ... bench,coverage,mutants``, each into its own
``--out`` folder, on the sources of commit ``eb8c8ff``. The whole run s4
repeats the default draw.

=======  =============  ==============  ==============  ========
run      draw           all modules     control logic   result
=======  =============  ==============  ==============  ========
s3       default        26 of 30        20 of 20        pass
m1       default        27 of 30        20 of 20        pass
m2       seed 7         29 of 30        15 of 20        pass
=======  =============  ==============  ==============  ========

A first pass of the seed-7 draw, on the bench before the case below was
added, caught 28 of 30. Mutant 7 (the store's hold flag stuck at 1) survived
because no case put a lane read on the word being written. A one-off replay
of the logged store timing for all 512 offsets (the script was not kept)
showed 12 offsets at which the mutant loses writes, so the ``wrap`` run
gained a second case at BIN_OFFSET 442, where the store holds 8 writes.
Mutant 7 is caught there. The sign-off check's own one-minute proof is not
always decided in time: in one of four runs of the default draw it settled
mutant 4 as equivalent, which gave 28 of 30.

Gate-closing check
-------------------

The bench works out from the ports alone when the engine is idle and when
no register access is in flight. A second build of the same bench
(``[[extra_bench]]`` in the sign-off configuration, ``+watch_gates``) binds
``tb/clock_gate_watch.sv`` onto the unit clock-gate cell, whose nine
instances are the nine unit gates, and fails a run when a gate is open at a
clk_core edge in an idle window. The sign-off design check refuses a
``bind`` in the main bench, and the main bench also runs on netlists, so
the watch lives in the second build. The bench gained 240-cycle idle gaps
with stream beats offered: after power-up, after each DONE and after a
one-cycle core reset. On the RTL every gate was closed 18 cycles after the
reset was released (the specification allows 24).

The check failed on a copy of the RTL with the run gate's enable tied to 1
(run ``single``, 15,981 openings, BENCH FAIL), and it catches mutant 25 of
the default draw in every run.

Survivors
---------

"Proved" names the proof in ``tests/cases/mutant_proofs`` (``make
mutant-proofs`` runs each one and its must-fail cases). "Caught" names a
bench outside the locked testbench that fails on the mutant. "Argued" means
the reason was worked out by reading the RTL and was not proved. The proofs of
seed-7 mutants 12 and 101 were added on 2026-12-21; each note in its folder
gives the miter, the assumptions and the wrong changes that fail it.

=====  =====  ===========================================  ==========  ===========================================
run    no.    change                                       status      reason
=====  =====  ===========================================  ==========  ===========================================
m1     0      sequencer: ``rst`` inverted in the reset of  caught      The basis and FFT clocks stop up to 14
              ``flush_count``                                          edges early after an abort, which breaks
                                                                       the flush that the specification now
                                                                       states; ``make abort-flush`` (below).
                                                                       No port shows it.
m1     1      capture: ``head_frame[0]`` stuck at 0 in     proved      Yosys ``equiv_make``, ``equiv_struct``,
              ``head_frame <= LAST_FRAME``                             ``equiv_simple`` on the unit, registers
                                                                       matched by name. Holds at NUM_BASIS = 5
                                                                       only. Runs on releases 1.0, 1.1 and 2.0.
m1     4      register file: ``weight_wait`` set at every  proved      SymbiYosys (``abc pdr``) on a miter of
              edge out of reset                                        the register file and its mutant sharing
                                                                       one weight table, assuming the bridge's
                                                                       one-request-at-a-time protocol.
m2     12     sequencer: reset value of ``run_start``      proved      SymbiYosys (k-induction, 6 steps, with
              inverted                                                 invariants) on two sequencer and sums
                                                                       pairs, every input free. The extra
                                                                       clearing lasts until the first run-clock
                                                                       edge after a start, not one cycle, and
                                                                       the sums are clear all that time.
m2     91     bridge: ``complete`` inverted where          proved      SymbiYosys (``abc pdr``, two free clocks)
              ``fab_rdata`` is loaded                                  on the slave and bridge against a copy
                                                                       with the mutant, assuming at least three
                                                                       clk_core edges per clk_fab cycle.
m2     92     AHB-Lite slave: ``refused`` stuck at 0 in    argued      It changes ``hrdata`` only during an ERROR
              the logic of ``hrdata``                                  response, where AHB-Lite and the interface
                                                                       give ``hrdata`` no value.
m2     94     spectra store: ``macro_upper`` never loaded  argued      It survives only because the mutant runs
                                                                       start every register at 1: writes then
                                                                       also hit the odd half of a word, which is
                                                                       written again later. From zeros it fails
                                                                       every run.
m2     101    Gram lane: ``stage_last[10]`` inverted       proved at   Two miters: the lane's fold interface is
              where ``fold_entry`` is loaded               the sums    equal whenever ``fold_valid`` is high,
                                                                       assuming no block start between an
                                                                       entry's last bin and its fold; the sums
                                                                       ignore ``fold_entry`` outside
                                                                       ``fold_valid``. The lane's own output
                                                                       differs, so sign-off's every-cycle rule
                                                                       still counts it.
m2     102    FFT delay line: reset value of the RAM       argued      It reads the delay-line macro during
              enable inverted                                          reset; the data read then only ever
                                                                       travels with frame 6 or 7 counts.
=====  =====  ===========================================  ==========  ===========================================

Mutant 19 of the default draw and mutant 21 of seed 7 (the macros'
``scan_en`` gating) were set aside by the check itself, and one mutant in
each control draw was proved equivalent by it.

Weaknesses found
----------------

* The gate watch runs only on the RTL, in the coverage and mutant checks.
  Extra benches do not count at a release, and the gate-level simulation
  of sign-off reads the cells as primitives, so the watch finds no gate
  there.
* The first cycles after DONE are not watched: the bench counts the
  engine idle from the STATUS read that shows BUSY low, not from DONE + 2.
* The proof of mutant 91 showed that the bridge's hold-off after a fabric
  reset counts on at least three clk_core edges in each clk_fab cycle. At
  1228.8 and 400 MHz there are 3.07; with a slower clk_core the original
  bridge can complete a request on a stale acknowledge.
* The interface does not say what ``hrdata`` shows outside the data phase
  of a read, so mutant 92 has no test.

Release 2.0
-----------

The grade's draw comes from its own RTL, so it differs from release 1.x's
in the modules that the grade replaces. The mutant run before the freeze
(``--only lock,design,bench,coverage,mutants`` on commit ``a141771``) and
the whole run g1 read 27 of 30 (26 of 30 by the design's own bench, which
binds at a release) and 20 of 20 in control logic. Survivors of g1:

====  =================================================  ==========================================
no.   mutant                                             answer
====  =================================================  ==========================================
0     ``u_seq.rst`` inverted in the condition of         caught by ``make abort-flush``, outside the
      ``u_seq.flush_count``'s reset                      locked bench (below)
2     ``u_capture.head_frame[0]`` stuck at 0 in          proved equivalent by mutant 1's proof, run
      ``head_frame <= LAST_FRAME``                       on the grade's capture unit (below)
5     ``u_basis.magnitude_term0[1]`` inverted in the     caught by ``make basis-round``, outside the
      16-bit sum that gives the round-up bit of g        locked bench (below)
====  =================================================  ==========================================

Mutant 5 changes the round-up bit of g = rnd(m2, 15) only where the low 16
bits of m2 are exactly 0x4000 with an even quotient, which the testbench's
random samples never hit. The testbench is locked, so the better test is a
bench of the basis generator alone (``tests/unit/basis_round``): 486
samples whose m2 sits at or next to each reachable step of the rounding,
in all four sign quadrants and with -32768 in either component, checked
against the model in every frame at K = 3, 4 and 5. It passes on release
1.1's and the grade's RTL and fails on a copy with the mutant
(``make basis-round-test``: 36 errors in 3,072 outputs at K = 5, all in the
cube frames at the 0x4000 samples). Sign-off still counts mutant 5 as a
survivor, since the bench is not among its runs.

Mutants 0 and 2 are the same changes as mutants 0 and 1 of release 1.x's
default draw, in the sequencer and capture unit that releases 1.1 and 2.0
take unchanged from release 1.0. The capture units that ``make
eco-sources`` and ``make grade-sources`` build are identical to
``rtl/capture.v``, and every top sets NUM_BASIS = 5. Mutant 1's proof now
reads the default NUM_BASIS of the top it is given and runs on all three
sources. ``make mutant-proofs`` proved the mutant equal to the unit in
each (512 equivalence cells, all proved), and its must-fail cases, both on
the grade's unit, left ``head_accesses`` unproven as they should.

Mutant 0 needed a rule to break. The specification did not say how long
the basis and FFT gates stay open after an abort, so we wrote down the rule
the RTL has (Clocking, gating and reset): from the edge A at which the
missing beat was due, both gates pass A + 1 to A + 16 and then no edge up
to the next pair 0, which leaves frame 6 or 7 in every count copy of the
FFT. ``make abort-flush`` runs a bench of the whole design
(``tests/unit/abort_flush``) in the simulator. A probe bound onto the top
records which clk_core edges the two gated clocks pass, and the bench
aborts 22 blocks through a missing reference or feedback beat at reference
beats 1 to 9, 255, 256 and 508 to 511 and feedback beats 1 to 3, 64 and
127. After each abort it offers no beat for 0 to 40 cycles, so the next
pair 0 falls from A + 2 to A + 45, twice at A + 16 and once at A + 17, and
some blocks are aborted again within the flush of the one before. It
checks the rule at every abort, frames 6 or 7 at the FFT input and output
where the clocks stop, and ``ERROR_COUNT``, ``DONE`` and ``STREAM_ERROR``
at the end of the run. It makes 1,307, 1,310 and 1,313 checks at K = 3, 4
and 5.

===========================  ==================  ===========  ======================================
sources                      failed at K = 3,    aborts       result
                             4 and 5             breaking
                                                 the rule
===========================  ==================  ===========  ======================================
release 1.1                  0, 0, 0             0 of 22      pass
release 2.0                  0, 0, 0             0 of 22      pass
2.0 with mutant 0            514, 514, 512       22 of 22     fail; 8, 8 and 6 aborts stop the
                                                              clocks on a frame 0 count at the
                                                              FFT input
2.0, flush one edge short    30, 30, 30          15 of 22     fail
2.0, flush one edge long     26, 26, 26          13 of 22     fail
===========================  ==================  ===========  ======================================

The damaged copies are the sed scripts of ``tests/cases/abort_flush``,
applied to the grade's sequencer by ``make abort-flush-test``. Both targets
take about 7 s together. The bench was also built once by hand in Verilator
with the clock gate model of ``tests/unit/top`` and passed at K = 5. Sign-off
still counts mutants 0 and 2 as survivors, since neither check is among its
runs. The bench watches the gates, not the ports: no port shows mutant 0,
and what the clocks leave behind after the shortened flush is still argued
to be harmless (``tests/cases/mutant_proofs/mutant_0``).

Release 2.1
-----------

Release 2.1's draw comes from its own RTL (release 1.1's with the FFT
delay-line patch). The run before its freeze (``--only
lock,design,bench,coverage,mutants``) and the whole run g2 read 27 of 30 by
the design's own bench (28 of 30 with the gate watch, one proved equivalent
by the check) and 20 of 20 in control logic. Both survivors are release
2.0's again:

====  =================================================  ==========================================
no.   mutant                                             answer
====  =================================================  ==========================================
0     ``u_seq.rst`` inverted in the condition of         caught by ``make r21-abort-flush``
      ``u_seq.flush_count``'s reset                      (release 2.1's sequencer is release 1.0's
                                                         file, byte for byte)
1     ``u_capture.head_frame[0]`` stuck at 0 in          proved by mutant 1's proof; release 2.1's
      ``head_frame <= LAST_FRAME``                       capture unit is release 1.0's file, byte
                                                         for byte, at NUM_BASIS = 5
====  =================================================  ==========================================

``make r21-abort-flush`` passed on release 1.1's and release 2.1's sources
at K = 3, 4 and 5 (1,307 to 1,313 checks each). Four mutants fell in the
patched FFT files, and the bench caught each: an output bit of
``u_delay8`` (a shift-register line) stuck at 1, the enable of
``u_delay2``'s memory inverted, a bit of ``out_count`` inverted, and, in the
control draw, the write select of every word of ``u_delay5``'s ring stuck
at 1.
