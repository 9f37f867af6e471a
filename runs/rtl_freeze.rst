RTL freeze
==========

The RTL was frozen after the first routed design (run r2) passed every timing,
clock, layout, DRC and LVS check of the sign-off run. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and gets
its own run record here.

What was frozen:

* the RTL in ``rtl/`` with NUM_BASIS = 5 (49,024 cells synthesized,
  54,941 in the routed design);
* the outline, now fixed in ``flow/floorplan.tcl``: a core of 169.128 x
  120.960 um (448 rows of 3,132 sites) in a die of 173.448 x 125.280 um,
  that is 21,730 um2 of die.

The sizing from the synthesized netlist still runs and is written next to the
frozen figures in ``build/dpd_lse/floorplan.mk``, so a later netlist that
would size differently shows there.

Changes considered at the freeze:

* the split-multiplier trial (p8) was not adopted, see its record;
* coverage is 99.7% of lines and branches. The two unreached places are the
  negative clamp of the lane's 18-bit operand, which no feedback spectrum
  that the FFT produces can reach (specification, Bins and spectra), and the
  default of the lane's table of entries per completed spectrum;
* the mutants that survived the first routed sign-off run are answered in
  the testbench or listed in the README.

Release 2.0: RTL freeze of the 1474.56 MHz grade
------------------------------------------------

The grade's RTL was frozen once its carry-save modules (runs t3 and t4)
met sign-off timing with margin, passed the testbench, coverage and the
mutant bars, and its outline came out of the sizing at 53.96%. From then on
the same rule holds as for release 1.0.

What was frozen:

* the grade's modules in ``grade/rtl/`` (``fft_twiddle``, ``basis_gen``,
  ``gram_lane``, ``gram_sums``) over release 1.1's RTL, NUM_BASIS = 5
  (55,827 cells and 12,888 flops synthesized);
* the outline, fixed in ``grade/flow/config.mk``: a core of 179.928 x
  127.440 um (472 rows of 3,332 sites) in a die of 184.248 x 131.760 um,
  24,276.5 um2, which is now the goal ``die_area_um2`` of the grade's
  sign-off (at most 24,277 um2). The grade's die is 11.7% larger than
  release 1.1's (21,729.6 um2).

At the freeze the testbench passed on the grade's sources (block cycles
4,556), coverage was 99.8% of lines and branches with only the lane clamp's
two saturating arms unreached, as in release 1.1, and the mutant run read
26 of 30 and 20 of 20 by the design's own bench.

Release 2.1: RTL freeze of the grade's second spin
--------------------------------------------------

Release 2.1's RTL was frozen once trial t6 met both recovery goals with
sign-off's power, slack and clock checks, the testbench, coverage and the
mutant bars passed on its sources, and the review of its section of the
specification had found no fault in the RTL (design review, P1 to P7).

What was frozen:

* release 1.1's RTL with ``grade21/rtl.patch`` (the ring delay lines, the
  memory delay lines' alternate-edge loads and the reset copy into the
  rings), NUM_BASIS = 5 (50,159 cells and 10,415 flops synthesized);
* the outline, fixed in ``grade21/flow/config.mk``: a core of 170.856 x
  123.120 um (456 rows of 3,164 sites, 53.60%) in a die of 175.176 x
  127.440 um, 22,324.4 um2, which is now the goal ``die_area_um2`` of
  release 2.1's sign-off (at most 22,325 um2), 8.0% smaller than release
  2.0's die.

At the freeze the testbench passed on release 2.1's sources (block cycles
4,552), coverage was 99.8% of lines and branches, and the mutant run
(``--only lock,design,bench,coverage,mutants``) read 27 of 30 by the
design's own bench (28 of 30 with the gate watch, one proved equivalent by
the check) and 20 of 20 in control logic. Its two survivors are release
2.0's 0 and 2 again: the abort bench catches the first and mutant 1's
capture proof covers the second (run record "Mutants after the gate-closing
check", Release 2.0). The freeze
run g2 rebuilt t6's layout byte for byte and passed sign-off with
``--record``.
