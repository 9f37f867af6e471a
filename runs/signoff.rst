Whole sign-off runs on the routed design
========================================

Seven whole runs of the sign-off command were made on release 1.0's routed layout, and later runs on release 1.1's and 2.0's (sections below). Runs
s1 to s3 read the layout of run r2, built in a work tree from the sources of
commit ``9962cd9``. Runs s4 and s6 are ``make signoff`` from a fresh clone
with an empty ``build`` folder: the flow from RTL to GDS, the whole sign-off
run, the proof of the final netlist and our own checks. Run s5 wrote the
record. Run s7 is the release run of release 1.0 (Release 1.0, below). Each whole run took about 20 minutes with under 20 GB of memory,
and ``make signoff`` took 45 to 46 minutes on four threads.

=====  ==========================  ===========================  ==========================================
run    sources                     verdict                      what failed
=====  ==========================  ===========================  ==========================================
s1     work tree, ``9962cd9``      SIGNOFF FAIL (then OPEN)     structure (unread inputs), crossings
                                                                (request synchronizer cleared by the core
                                                                reset), record (no recorded figures yet)
s2     work tree                   SIGNOFF FAIL                 structure: ``htrans[0]`` unread
s3     work tree                   SIGNOFF PASS                 none
s4     clean clone, ``eb8c8ff``    SIGNOFF FAIL                 record: ``bench_workload_start_ns``
s5     layout of s4, ``--record``  SIGNOFF PASS                 none (record written, not compared)
s6     clean clone, ``8f267da``    SIGNOFF PASS                 none, record compared
s7     clean clone, ``da36725``,   SIGNOFF PASS                 none, record compared
       ``--release``
=====  ==========================  ===========================  ==========================================

In s1 the structure check listed eight unread inputs: ``hburst[2:0]``,
``hprot[3:0]`` and ``htrans[0]``. The interface specifies that every beat is
decoded alone and protection is not checked, and the slave tells a transfer
from ``htrans[1]`` alone, so the configuration now allows these inputs with
that reason. The first fix named only ``hburst`` and ``hprot``, which s2
showed. The crossing check found the core reset copy clearing the second
stage of the request synchronizer; that is by design (the core side re-arms
only after it has seen the request low), so the crossing entry names
``u_reset.rst_bridge`` under ``gated_by``. Before s3 the testbench's
stream-error run also gained an abort late in a block.

Clean rebuild
-------------

Run s4 started from a clone of ``eb8c8ff``. The flow rebuilt the layout of
r2 exactly: the final DEF is byte for byte the same, and the GDS differs
only in the date fields of its records (a layout comparison in KLayout
found no difference). Every layout and timing figure of the record was
equal. The record check failed on one figure::

  FAIL  record       21 of 22 items passed, 0 s
          fail bench_workload_start_ns: 9846, recorded as 9448 (within 189)

The cause is the testbench, not the rebuild. Between s3 and s4 the bench
gained the gate-closing check (Mutants after the gate-closing check) with a
240-cycle idle gap after power-up, which moved the start of the workload by
398 ns (4.2%, against 2% allowed). The same gaps moved the other bench
figures by less than 2%. The measured block time rose from 4,542 to 4,545
cycles and the bench's block spacing from 4,550 to 4,553, because the bench
measures from pair 0 to ``irq``, which reaches the fabric through a two-flop
synchronizer and an output register, so it moves by up to one clk_fab cycle
(3.07 clk_core cycles) with the phase of the two clocks when the block
starts. The block itself did not change: the latency probe of our own checks
still sees the block folded 4,533 cycles after pair 0. The workload power
read 67.99 mW instead of 68.66 mW (1.0% lower) over the moved window. Our
own checks all passed in s4.

Run s5 repeated the whole sign-off with ``--record`` on the layout of s4 and
passed, and its figures replaced those of s3 in ``runs/signoff.csv``. Run
s6 then started again from a clone of ``8f267da``, which holds that record,
and the record check compared its figures.

Figures of s6, compared with ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 354 s
  PASS  lvs          7 of 7 items passed, 466 s
  PASS  clocks       16 of 16 items passed, 907 s
  PASS  mutants      2 of 2 items passed, 908 s
  PASS  drc          3 of 3 items passed, 913 s
  PASS  ir           2 of 2 items passed, 1264 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===================================  ===========  ===========
figure                               s3           s6
===================================  ===========  ===========
setup slack, func, SS                +28.0 ps     +28.0 ps
setup slack, shift, SS               +576 ps      +576 ps
hold slack, FF (both modes)          +9.9 ps      +9.9 ps
clock latency, mean                  252 ps       252 ps
clock skew                           22.5 ps      22.5 ps
clock slew                           26.5 ps      26.5 ps
port-register skew                   7.6 ps       7.6 ps
power, workload, TT                  68.7 mW      68.0 mW
static IR drop                       1.07%        1.06%
placed cells                         54,941       54,941
utilisation                          57.2%        57.2%
wire length                          250,430 um   250,430 um
===================================  ===========  ===========

Not checked or estimated, as the run notes say: paths through the SRAMs use
typical-only views derated by 10%; the SRAMs are black boxes in DRC and LVS,
and ASAP7 has no LVS deck, so LVS traced metal to cell pins without device
extraction; the DRC deck ran on 47 of the die's 234 windows (four more
draws are in DRC coverage over eleven draws), and the markers in 12 rules that
stock blocks also break are not judged; the sign-off comparison of the RTL
rests 1,378 of its 32,472 points on 20,000 random cycles, which the proof
of the final netlist in ``make signoff`` covers; the workload runs clk_fab
at 2.5 ns while the functional mode signs it off at 2.4414 ns; glitch power
is left out. The full set of lines is in ``runs/signoff_pass.txt``.

Release 1.0
-----------

Run s7 is ``make release`` from a fresh clone of ``da36725`` with ``build`` a
link to an empty folder, on 2026-12-21: the flow from the RTL, the whole
sign-off run with the release bars (``signoff run --release``), the proof of
the final netlist and our own checks, then ``make views RELEASE=1`` and
``make check-views-test``. It took 71 minutes on four threads a step, of
which building the views one after another took 18, their check 2 and its
failing cases 8. The log's excerpts are in ``runs/release_1.0.txt``; the figures
file and the manifest of the hand-over set are copied to
``runs/release_1.0_figures.txt`` and ``runs/release_1.0_manifest.txt``.

* Sign-off: SIGNOFF PASS, 29 checks passed, the report marks the run as a
  release, nothing pending, no check left out. The record check compared 22
  figures with ``runs/signoff.csv`` (written by s5) and all lay within their
  tolerance, so the record was not written again. The final DEF is the one
  of r2, s4 and s6 byte for byte; every layout and timing figure equals s6's
  (table above), and the workload power read 67.99 mW as in s6.
* At a release the bench's second build (the gate watch) does not count, so
  the default draw of mutants read 26 of 30 and 19 of 20 in control logic,
  against 27 and 20 with it in s6; the bars are 26 and 14.
* Own checks: 11 of 11 passed, the final netlist EQUIVALENT to the RTL with
  scan held off, L = 551 cycles, SLVT 10.68%, gated flops 99.18%, idle
  power 3.06% of full load, floorplan targets held, scan flush of 8 chains,
  and every damaged input of those checks failing.
* Views: the run check found a release run that passed on this
  ``final.def`` and ``final.gds``. The Liberty views give clk_core a minimum
  period of 785.8 ps at SS (the period less sign-off's 28.0 ps), 568.5 ps
  at TT and 453.4 ps at FF. Each of the six constraints views, read alone in
  a fresh timer session that refuses to source anything, gave sign-off's
  worst setup and hold slack of its mode and corner to the picosecond
  (28.019 and 24.814 ps for func at SS, 576.443 and 9.916 ps for shift at
  SS and FF). All 17 damaged copies of the set and both damaged reports
  failed the checks.

Release 1.1
-----------

Run s8 is ``make release`` from a fresh clone of ``bafa1ac`` with ``build`` a
link to an empty folder, on 2026-12-21. It rebuilt release 1.0 from the RTL
and ran its sign-off with the release bars beside its own checks, built
release 1.1 on that database with the ECO stages, ran release 1.1's sign-off
(``signoff/dpd_lse_eco.toml``) with the release bars beside its own checks,
and built release 1.1's hand-over set and checked it. It took 108 minutes on
four threads a step, until its last step stopped: the damaged-report case
``tests/cases/signed_off/other_layout.sed`` named release 1.0's layout path,
so on release 1.1's report it changed nothing, and the test stops on a case
that changes nothing. The case now matches either layout (commit
``be09c3f``), and ``make eco-check-views-test`` was run again in the same
build on s8's views, with the layout files held from being remade. The log's excerpts are in
``runs/release_1.1.txt``; the figures file and the manifest of release 1.1's
set are copied to ``runs/release_1.1_figures.txt`` and
``runs/release_1.1_manifest.txt``.

* Release 1.0: SIGNOFF PASS, 29 checks, record compared (22 figures). The
  final DEF is the one of r2, s6 and s7 byte for byte, and every figure
  equals s7's. Own checks 11 of 11. Mutants 26 of 30 and 19 of 20 in control
  logic, as in s7 (survivors 0, 1, 4, 25 and control mutant 110).
* Release 1.1: SIGNOFF PASS, 30 checks with the release bars: ``frozen``
  (ports, pins, pin order, outline, placement and clock tree of release 1.0
  kept, 101 placement and 12 clock-tree changes allowed by name), ``goals``
  (164 cells added, 101 removed, 0 moved, 0 resized, 410 nets rerouted,
  against at most 176, 150, 0, 0 and 502), ``equiv`` against the
  resynthesized patched RTL, and ``record`` (22 figures within tolerance of
  e2's). Mutants 27 of 30 and 20 of 20; the survivors are 0, 1 and 25,
  three of release 1.0's five in s8 (0, 1, 4, 25 and control mutant 110). Its final DEF differs from e2's only in the order
  of the pins in one net's line.
* Release 1.1's own checks: 8 passed and 1 failed as listed in
  ``tb/pending``. The proof of the final netlist against the patched RTL
  ended INCONCLUSIVE (no relation between the registers found). L = 551
  cycles, SLVT 10.68%, gated flops 99.13%, idle power 3.10% of full load
  (0.948 of 30.627 mW), floorplan targets held, scan flush of 8 chains (one
  clk_core chain of 1,483 flops with the four new ones, 142 clk_fab flops),
  and every damaged input of those checks failing.
* Views: the run check found a release run that passed on this
  ``final.def`` and ``final.gds``. The Liberty views give clk_core a minimum
  period of 785.8 ps at SS, 568.5 ps at TT and 453.4 ps at FF, as for
  release 1.0. Each of the six constraints views, read alone, gave sign-off's
  worst setup and hold slack of its mode and corner to the picosecond
  (28.013 and 24.814 ps for func at SS, 552.879 and 9.738 ps for shift at
  SS and FF). In the step run again, all 17 damaged copies of the set and
  both damaged reports (another GDS hash, a failed verdict) failed the
  checks.

Release 2.0
-----------

Run g1 is the first whole run of ``signoff/dpd_lse_1475.toml``, with
``--record``, on the grade's frozen layout, built in the work tree from the
sources of commit ``6dfab80``. It wrote the grade's rows of
``runs/signoff.csv``. Before it, run t2 had passed a whole run on release
1.1's RTL at 678.17 ps in every check but ``record`` (no rows yet), and
t1, t2 and t3 passed or failed the slack, clock and electrical groups as
their records say.

::

  PASS  equiv        6 of 6 items passed, 370 s
  PASS  slack        36 of 36 items passed, 387 s
  PASS  rtl          6 of 6 items passed, 781 s
  PASS  clocks       16 of 16 items passed, 934 s
  PASS  drc          3 of 3 items passed, 984 s
  PASS  gatesim      24 of 24 items passed, 1048 s
  PASS  mutants      2 of 2 items passed, 1123 s
  SIGNOFF PASS dpd_lse_1475: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
figure                          g1 (mode, corner)     limit
==============================  ====================  ====================
setup, func                     +22.1 / +115.5 /      no negative slack
                                +164.8 ps (SS/TT/FF)
hold, func                      +25.7 / +16.3 /       no negative slack
                                +9.7 ps (SS/TT/FF)
setup, shift                    +363 / +473 /         no negative slack
                                +531 ps (SS/TT/FF)
clock_core skew, insertion      26.3 ps, 232 ps mean
power, full load (TT)           80.6 mW               (each SRAM at 2 mW)
static IR drop                  1.08% (7.58 mV)       2.5% per rail
die area                        24,276.5 um2          goal: at most 24,277
synthesized cells               55,827                112,000
mutants                         90.0%, 100% control   26 of 30, 14 of 20
==============================  ====================  ====================

Our own checks ran beside it (``make grade-own-checks``): the final-netlist
proof EQUIVALENT in 30 s and its damaged copy failing, the four-state reset
check and its damaged copy, L = 551 cycles, SLVT 5.22% of 62,015 cells,
99.29% of clk_core flops gated, scan flush through seven chains of 1,820
and 1,821 clk_core flops and one of 142 clk_fab flops with its damaged
copies, and idle power 2.24% of full load (0.949 of 42.46 mW at TT) with
its damaged inputs: 10 of 11 passed. The floorplan check could not run,
because it looked for ``MAX_ROUTING_LAYER`` in the grade's settings file,
which takes it from release 1.0's by an include; it now reads both files,
and on g1's placed design all its targets held (core 179.928 x 127.440 um
as sized, aspect 1.412, 53.96% start utilization, every pin on its edge,
eight chains each on one clock, a ``scan_en`` tree of 695 buffers).

Run s9 is ``make release`` from a fresh clone of ``c40773e`` in a folder
beside the project's, with ``build`` a link to an empty folder, started at
15:24; before its views step the clone was fast-forwarded to ``3a549a5``,
which adds only records and documents (the grade's clone record among
them, which the views copy). It rebuilt release 1.0 byte for byte (final
DEF equal to s7's and s8's) and gave **SIGNOFF PASS** with the release bars
(29 checks, record compared) with its own checks 11 of 11; built release
1.1 on it and gave **SIGNOFF PASS** with the release bars (30 checks,
``[frozen]`` and goals compared) with its own checks 8 passed and the
listed final-netlist proof failing as listed; then built release 2.0 from
RTL to GDS, whose final DEF is byte for byte g1's, and gave **SIGNOFF
PASS** with the release bars (29 checks, the die-area goal and the record
of g1 compared) with its own checks 11 of 11. Every figure of release 2.0
equals g1's. The mutant draw read 26 of 30 (survivors 0, 2, 5 and 25; the
gate watch, which catches 25, does not count at a release) and 20 of 20 in
control logic for release 2.0, 27 of 30 and 19 of 20 for release 1.0, and
27 of 30 and 20 of 20 for release 1.1. Release 1.1's hand-over set was
built and checked, every damaged copy failing. Release 2.0's set was built,
but its check failed on the slow Liberty view:

::

  FAIL: build/grade/views/dpd_lse_SS.lib: clk_core minimum period 653.0 ps, but sign-off leaves 22.1 ps of 678.17: expected 656.1

The check took the minimum period to be the period less the worst setup
slack of all paths, which in release 1.x is a path between registers. In
release 2.0 the worst path starts at ``fb_tvalid`` (below), which the
model's port arcs hold and its minimum period leaves out; the worst path
between registers has 25.2 ps, and 678.17 - 25.2 = 653.0 ps is what the
view gives. The check now reads that slack from sign-off's path list
(commit ``4e1bf1b``). With the clone fast-forwarded to it, ``make
grade-views RELEASE=1`` checked s9's set unchanged (every constraints view
read alone gave sign-off's slack of its mode and corner to the picosecond)
and ``make grade-check-views-test`` saw all 17 damaged views and both
damaged reports fail. s9 took 128 minutes up to the failed check and 13
more for the view steps. The lines of its log are in
``runs/release_2.0.txt``, the set's figures and manifest in
``runs/release_2.0_figures.txt`` and ``runs/release_2.0_manifest.txt``.

Release 2.1
-----------

Run g2 is the first whole run of ``signoff/dpd_lse_1475_r21.toml``, with
``--record``, on release 2.1's frozen layout, built in the work tree from
the sources of commit ``58aaf7a``. It wrote release 2.1's rows of
``runs/signoff.csv``. Before it, trials t5 to t7 passed the slack, clock,
electrical and power groups (run record "Runs t5 to t7").

::

  PASS  slack        36 of 36 items passed, 244 s
  PASS  routing      6 of 6 items passed, 814 s
  PASS  rtl          7 of 7 items passed, 839 s
  PASS  clocks       16 of 16 items passed, 898 s
  PASS  power        4 of 4 items passed, 1028 s
  SIGNOFF PASS dpd_lse_1475_r21: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
figure                          g2 (mode, corner)     limit
==============================  ====================  ====================
setup, func                     +21.5 / +117.2 /      no negative slack
                                +165.2 ps (SS/TT/FF)
hold, func                      +25.0 / +15.4 /       no negative slack
                                +9.7 ps (SS/TT/FF)
setup, shift                    +388 / +488 /         no negative slack
                                +541 ps (SS/TT/FF)
clock_core skew, insertion      21.6 ps, 296 ps mean
power, full load (TT)           74.8 mW               goal: at most 76.0
standard-cell power (TT)        24.86 mW              26.0 mW (within 76.0)
cell area                       9,123.2 um2           goal: at most 9,450
static IR drop                  1.15% (8.03 mV)       2.5% per rail
die area                        22,324.4 um2          goal: at most 22,325
synthesized cells               50,159                112,000
mutants                         90.0%, 100% control   26 of 30, 14 of 20
==============================  ====================  ====================

Our own checks ran beside it (``make r21-own-checks``), 11 of 11 passing:
the final-netlist proof EQUIVALENT and its damaged copy failing, the
four-state reset check and its damaged copy, L = 551 cycles, SLVT 19.71%
of 57,109 cells, 99.12% of clk_core flops gated, the floorplan check (core
170.856 x 123.120 um as sized, aspect 1.388, every pin on its edge, eight
chains each on one clock, a ``scan_en`` tree of 527 buffers), scan flush
through six chains of 1,468 clk_core flops, one of 1,465 and one of 142
clk_fab flops with its damaged copies, and idle power 2.97% of full load
(1.023 of 34.48 mW at TT) with its damaged inputs. The hand-over set built
from g2 (``make r21-views``) passed its check, with the slow view's
clk_core minimum period 652.8 ps, and every damaged copy failed once the
damaged-layout case matched build paths with digits (commit ``c9f1f7b``);
before that the case changed nothing in release 2.1's stamp and the test
stopped.

Run s10 is ``make release`` from a fresh clone of ``e8422bc`` in a folder
beside the project's, with ``build`` a link to an empty folder, started at
22:06. The clone was fast-forwarded to ``c9f1f7b`` during release 1.1's
checks, over commits that change records, documents and the view check's
damaged-layout case only. It rebuilt and signed off the four releases in
order with the release bars:

=======  ==========================  ============================  ==========================================
release  sign-off                    layout                        own checks
=======  ==========================  ============================  ==========================================
1.0      SIGNOFF PASS, 29 checks     final DEF byte for byte s9's  11 of 11
1.1      SIGNOFF PASS, 30 checks     final DEF byte for byte s9's  8 passed, final-netlist proof listed
2.0      SIGNOFF PASS, 29 checks     final DEF byte for byte s9's  11 of 11
2.1      SIGNOFF PASS, 29 checks     final DEF byte for byte g2's  11 of 11
=======  ==========================  ============================  ==========================================

Release 2.1's record check compared g2's 20 figures and its goals held
(power 74.828 of 76 mW, cell area 9,123.2 of 9,450 um2, die 22,324 of
22,325 um2 and of the grade's 24,277). Every figure equals g2's but the
mutant share, 27 of 30 by the design's own bench (g2: 28 of 30 with the
gate watch, which the release bars leave out). Release 2.1's sign-off
ended 87 minutes after the start.

Worst paths of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ten worst endpoints of run g2, listed by ``scripts/worst_paths.py``::

  setup, SS, func
  slack ps  mode   unit                                endpoint  <-  startpoint
      21.5  func   capture                             u_capture.ref_tready$_SDFF_PP0_/D  <-  fb_tvalid
      24.0  func   capture                             u_capture.pair_level[0]$_SDFF_PP1_/D  <-  ref_tvalid
      25.4  func   FFT twiddle multiplier              u_fft.u_twiddle4.re_re_high[18]/D  <-  u_fft.u_twiddle4.w_re[9]/QN
      26.1  func   basis generator                     u_basis.cube_re_low[19]/D  <-  u_basis.g_floor_re[1]/QN
      26.4  func   FFT twiddle multiplier              u_fft.u_twiddle4.re_re_low[21]/D  <-  u_fft.u_twiddle4.w_re[3]/QN
      26.5  func   FFT twiddle multiplier              u_fft.u_twiddle1.re_im_high[22]/D  <-  u_fft.u_twiddle1.w_im[12]/QN
      26.5  func   basis generator, fifth-order term   u_basis.fifth.square_g_high[17]/D  <-  u_basis.fifth.g_floor_square[15]/QN
      26.8  func   FFT twiddle multiplier              u_fft.u_twiddle1.re_im_low[18]/D  <-  u_fft.u_twiddle1.w_im[2]/QN
      27.1  func   basis generator, fifth-order term   u_basis.fifth.square_g_low[22]/D  <-  u_basis.fifth.g_floor_square[5]/QN
      27.1  func   basis generator, fifth-order term   u_basis.fifth.fifth_re_high[19]/D  <-  u_basis.fifth.h_floor_re[10]/QN

  hold, FF, func and shift
  slack ps  mode   unit                                endpoint  <-  startpoint
       9.7  both   basis generator, fifth-order term   u_basis.fifth.square_g_high[23]/SI  <-  u_basis.fifth.h_floor_im[14]/QN
       9.9  both   basis generator, fifth-order term   u_basis.fifth.h_floor_re[9]/SI  <-  u_basis.fifth.h_floor_im[13]/QN
      10.2  both   FFT twiddle multiplier              u_fft.u_twiddle2.w_re[14]/SI  <-  u_fft.u_twiddle2.w_re[10]/QN
      10.2  both   FFT butterfly                       u_fft.u_stage3.out_re[4]/SI  <-  u_fft.u_stage3.out_re[3]/QN
      10.4  both   FFT butterfly                       u_fft.u_stage7.out_re[15]/SI  <-  u_fft.u_stage7.out_re[1]/QN
      10.4  both   FFT butterfly                       u_fft.u_stage1.out_re[3]/SI  <-  u_fft.u_stage1.out_re[1]/QN
      10.4  both   FFT butterfly                       u_fft.u_stage1.out_im[5]/SI  <-  u_fft.u_stage1.out_im[6]/QN
      10.5  both   AHB-Lite slave                      u_ahb.hrdata[30]$_SDFFE_PP0P_/SI  <-  scan_in[7]
      10.6  both   FFT butterfly                       u_fft.u_stage1.out_im[0]/SI  <-  u_fft.u_stage1.out_im[2]/QN
      10.6  both   FFT butterfly                       u_fft.u_stage7.out_im[14]/SI  <-  u_fft.u_stage7.out_im[10]/QN


The stream handshake is still the worst path, now into ``ref_tready`` from
``fb_tvalid`` (+21.5 ps), and after it the product stages of the twiddle
multipliers and the basis generator that release 2.0's carry-save stages
had taken off the list (+25.4 to +27.1 ps). Hold is set by scan hops and
ends at the repair's 10 ps margin, as in every release.

Release 2.2
-----------

Run k1, the first layout with spares (20 groups behind closed spare clock
gates), failed two checks: ``equiv`` (46 spare flops' next states
undecided) and ``constrained`` (48 scan endpoints timed in no mode). Run k2
is the first whole run of ``signoff/dpd_lse_1475_r22.toml`` on the layout
with the reviewed spare plan, with ``--record``, in the work tree at commit
``2e514c8`` (run record "Spare cells of release 2.2").

::

  PASS  frozen       4 of 4 items passed, 221 s
  PASS  equiv        6 of 6 items passed, 264 s
  PASS  constrained  19 of 19 items passed, 708 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dpd_lse_1475_r22: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
figure                          k2 (mode, corner)     limit
==============================  ====================  ====================
setup, func                     +24.1 / +127.5 /      no negative slack
                                +172.4 ps (SS/TT/FF)
hold, both modes                +20.8 / +14.4 /       no negative slack
                                +9.6 ps (SS/TT/FF)
setup, shift                    +374 / +480 /         no negative slack
                                +537 ps (SS/TT/FF)
clock_core skew, insertion      21.5 ps, 291.9 ps
power, full load (TT)           75.41 mW              goal: at most 76.0
cell area                       9,269.1 um2           goal: at most 9,450
die area                        22,324.4 um2          goal: at most 22,325
static IR drop                  1.15% (8.03 mV)       2.5% per rail
frozen                          ports, pins, pin      release 2.1's final
                                order, outline equal  DEF
mutants                         28 of 30              26 of 30, 14 of 20
==============================  ====================  ====================

Our own checks ran beside it (``make r22-own-checks``): release 2.1's eleven
(final-netlist proof EQUIVALENT, four-state reset, L = 551, SLVT 19.43%,
98.43% of clk_core flops gated, floorplan, scan flush through eight chains
with the spare flops in them, idle power) with their damaged copies, and
the spare check with its two damaged layouts. The hand-over set built from
k2 (``make r22-views``) passed its check, with every damaged copy failing.

Release 2.3
-----------

Runs m1 and m2 failed on the way (run record "Release 2.3's metal-only
ECO"): m1 on the bench's thirteenth run and 12 routing and 3 DRC
violations of the changed nets, m2 on 3 routing violations. Run m3 is the
first passing whole run of ``signoff/dpd_lse_1475_r23.toml``, with
``--record``, in the work tree at commit ``ef12a32``.

::

  PASS  frozen       19 of 19 items passed, 242 s
  PASS  equiv        6 of 6 items passed, 279 s
  PASS  routing      6 of 6 items passed, 377 s
  PASS  crossings    11 of 11 items passed, 188 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 111 s
  SIGNOFF PASS dpd_lse_1475_r23: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen comparison against release 2.2's final DEF held ports, pins,
pin order, outline, base layers and the wires and vias of V3 to V9 and M4
to M9; its figures are 0 cells added, removed, moved and resized and 12
nets rerouted, against goals of 0 and at most 12 from the change. Every
slack, power and IR figure equals k2's to 0.1 ps and 0.01 mW but setup at
TT (+128.4 ps) and in shift mode (+373.9 ps at SS). ``equiv`` compares the
final netlist with the resynthesized patched RTL, ``crossings`` finds 84
crossings with the new one, and ``faults`` saw release 2.2's bridge fail
the bench. Our own checks (``make r23-own-checks``) passed 17 of 17: the
final-netlist proof in three links and its damaged copy, the four-state
reset check and its damaged copy, L = 551, SLVT 19.43%, the floorplan, the
scan flush with the chains as they are and its damaged copies, idle power,
the spare check with the 8 spares the fix took, the slow reset runs with
their damaged copies, and the bridge proof with check 5 and its failure on
release 2.2's bridge.

All six releases
----------------

Run s14 is ``make release`` from a fresh clone of ``07ee13a`` in a folder
beside the project's, with ``build`` a link to an empty folder, started at
14:24 on 2026-12-22. Nothing was committed to the clone while it ran. It
ran two lanes at four threads a step, one sign-off at a time in each:
releases 1.0, 1.1 and 2.0 in one, and releases 2.1, 2.2 and 2.3 in the
other, whose three sign-off runs took turns on one lock while release 2.2's
and 2.3's layouts were built beside release 2.1's run. A sampler of
``free`` every 30 s read at most 40.7 GB in use (7.6 GB available, at
14:37, while release 2.1 signed off beside release 1.0); the build folder
took 29 GB. It ended at 16:49, after 145 minutes, with exit status 0.

=======  ==========================  =====================================  ==========================================
release  sign-off (``--release``)    final DEF                              own checks
=======  ==========================  =====================================  ==========================================
1.0      SIGNOFF PASS, 29 checks     SHA-256 of s7's manifest               11 of 11
1.1      SIGNOFF PASS, 30 checks     see below                              8 passed, final-netlist proof listed
2.0      SIGNOFF PASS, 29 checks     SHA-256 of s9's manifest               11 of 11
2.1      SIGNOFF PASS, 29 checks     SHA-256 of s10's manifest              11 of 11
2.2      SIGNOFF PASS, 30 checks     (first release run of 2.2 was s13)     11 of 11 and the spare checks
2.3      SIGNOFF PASS, 31 checks     (first release run of 2.3 was s13)     17 of 17
=======  ==========================  =====================================  ==========================================

Release 1.1's final DEF (SHA-256 ``8bc28fc2...``) is not the one in s8's
manifest, the only one committed for release 1.1; the ECO's edit stage has
connected its endpoints in name order since commit ``b6d9a7c``, after s8,
and s10 found its release 1.1 DEF equal to s9's; neither DEF's sum was
committed, so s14's was compared with neither. Its figures are those the
README gives for release 1.1: setup +28.0 ps, hold +9.7 ps, 55,004 cells,
8,898.9 um2, 68.006 mW.

Every figure that the README gives equals the earlier release runs': 1.0
setup +28.0 ps, hold +9.9 ps, 54,941 cells, 67.995 mW; 2.0 +22.1 ps,
+9.7 ps, 62,015 cells, 80.64 mW, mutants 26 of 30; 2.1 +21.5 ps, +9.7 ps,
57,109 cells, 74.83 mW; 2.2 and 2.3 +26.8 ps, +9.6 ps, 58,175 cells,
75.26 mW, IR 1.15%, release 2.3 with 0 cells added, removed, moved or
resized and 12 nets rerouted. The hand-over sets of releases 1.1 to 2.3
were built from the run and checked, and every damaged copy failed the
check. The lines of the log that name a check, a verdict or an own check
are in ``runs/release_s14.txt``, and the manifests of releases 2.2 and
2.3 in ``runs/release_2.2_manifest.txt`` and ``runs/release_2.3_manifest.txt``.

Release 2.4 and the current releases
------------------------------------

Run s15 is ``make release`` from a fresh clone of ``4beb1a0`` in a folder
beside the project's, with ``build`` a link to an empty folder, started at
03:37 on 2026-12-23. Nothing was committed to the clone while it ran. It
ran the two lanes of s14 with release 2.4 in place of release 2.3: releases
1.0, 1.1 and 2.0 in one, and releases 2.1, 2.2 and 2.4 in the other, whose
sign-off runs took turns on one lock. A sampler of ``free`` every 20 s read
at most 38.2 GB in use; the build folder took 30 GB. It ended at 06:15,
after 158 minutes, with exit status 0.

=======  ==========================  =====================================  ==========================================
release  sign-off (``--release``)    final DEF                              own checks
=======  ==========================  =====================================  ==========================================
1.0      SIGNOFF PASS, 29 checks     SHA-256 of s7's manifest               11 of 11
1.1      SIGNOFF PASS, 30 checks     SHA-256 of s14's (``8bc28fc2...``)     8 passed, final-netlist proof listed
2.0      SIGNOFF PASS, 29 checks     SHA-256 of s9's manifest               11 of 11
2.1      SIGNOFF PASS, 29 checks     SHA-256 of s10's manifest              11 of 11
2.2      SIGNOFF PASS, 30 checks     SHA-256 of s14's manifest              11 of 11 and the spare checks
2.4      SIGNOFF PASS, 31 checks     first release run of 2.4               17 of 17
=======  ==========================  =====================================  ==========================================

Release 2.4's run held ``[frozen]`` against release 2.2's final DEF (base
layers, V3 to V9 and M4 to M9, ports, pins, pin order and outline), its
goals (0 cells added, removed, moved or resized, 35 nets rerouted, 75.23
of 76.0 mW, 9,253.5 of 9,450 um2, die 22,324 of 22,325 um2), the record of
its 20 figures, and its fault: release 2.3's ``reg_bridge.v`` in a copy of
release 2.4's sources failed the bench. Its own checks were the
final-netlist proof in three links and its damaged copy, the four-state
reset check, L = 551, SLVT 19.27% and 98.43% of clk_core flops gated, the
floorplan, the scan flush through eight chains, idle power 3.79% of full
load, the spare check (25 of 540 used, every kind of the rest within
34.0 um), the stale-copy run, its failure on release 2.3's RTL in both
cases and its damaged copies, and the bridge proof with check 5 and its
failure on release 2.3's bridge.

Every other figure equals s14's: 1.0 setup +28.0 ps, hold +9.9 ps, 54,941
cells, 67.995 mW; 1.1 +28.0 ps, +9.7 ps, 55,004 cells, 68.006 mW; 2.0
+22.1 ps, +9.7 ps, 62,015 cells, 80.64 mW, mutants 26 of 30; 2.1 +21.5 ps,
+9.7 ps, 57,109 cells, 74.83 mW; 2.2 +26.8 ps, +9.6 ps, 58,175 cells,
75.26 mW. Release 2.4: +26.8 ps, +9.6 ps, 58,175 cells, 75.23 mW, IR
1.15%, mutants 27 of 30. The hand-over sets of releases 1.1, 2.0, 2.1, 2.2
and 2.4 were built from the run and checked, and every damaged copy failed
the check. Release 2.2's set equals s14's manifest but for its three SPEF
files, whose date line differs. The lines of the log that name a check, a
verdict or an own check are in ``runs/release_s15.txt``, and release 2.4's
manifest in ``runs/release_2.4_manifest.txt``. Release 2.3 was not part of
the run (``make release-23``); its last release run is s14.

Release 2.5
-----------

Run s16 is ``make release-25 THREADS=8`` from a fresh clone of ``f784590``
in a folder beside the project's, with ``build`` a link to an empty folder,
started at 09:38 on 2026-12-23. It built release 2.1's layout, release
2.2's, and release 2.5's ECO on release 2.2's final database, then signed
off releases 2.2 and 2.5 in turn with the release bars, each beside its own
checks, and built and checked release 2.2's hand-over set. Commit
``ac2c4dd``, which adds release 2.5's register-clone list that its views
read and changes no input of a layout, a bench or a sign-off run, was
fast-forwarded into the clone during release 2.2's sign-off. At 10:48 the
run stopped in ``make r25-views`` with exit status 2: the views' four-state
power run of the final netlist left the bridge's handshake registers,
which have no reset, unknown (478,169 bench errors), as the own power check
had done before it took a random start state. Commit ``c5e2a27`` gives the
views' power run that start state; it was fast-forwarded into the clone,
and ``make r25-views RELEASE=1`` and ``make r25-check-views-test`` ran
there from 11:08 to 12:12 with exit status 0. A sampler of ``free`` every
30 s read at most 34.2 GB in use on the machine (with CI and bench runs
beside it); the build folder took 14 GB.

=======  ==========================  =====================================  ==========================================
release  sign-off (``--release``)    final DEF                              own checks
=======  ==========================  =====================================  ==========================================
2.2      SIGNOFF PASS, 30 checks     SHA-256 of s14's manifest              11 of 11 and the spare checks
2.5      SIGNOFF PASS, 31 checks     ``f7c92d1c...``, the work tree's       18 of 18
=======  ==========================  =====================================  ==========================================

Release 2.5's run held ``[frozen]`` against release 2.2's final DEF (19
items: base layers, V3 to V9 and M4 to M9, ports, pins, pin order and
outline), its goals (0 cells added, removed, moved or resized, 45 nets
rerouted, 75.25 of 76.0 mW, 9,253.5 of 9,450 um2, die 22,324 of 22,325
um2), the record of its figures, and its fault: release 2.4's
``reg_bridge.v``, ``core_reset.v`` and ``dpd_lse.v`` in a copy of release
2.5's sources failed the bench. Figures: setup +26.8 ps at SS, hold +9.6
ps at FF, 58,175 cells, 10,424 registers, 85 crossings (release 2.4's), IR
1.15%, mutants 27 of 30, clk_core latency 292.3 ps and skew 21.2 ps at SS.
Its own checks were the final-netlist proof in three links (EQUIVALENT)
and its damaged copy, the four-state reset check and its damaged copy,
L = 551, SLVT 19.27% and 98.43% of clk_core flops gated, the floorplan,
the scan flush through eight chains and its damaged copies, idle power
3.85% of full load (registers without a reset started at random values)
and its damaged copies, the spare check (34 of 540 used, every kind of
the rest within 34.0 um), release 2.4's stale-copy run and run 7 on
release 2.5's RTL, the run ``core_reset_end`` (24,550 checks, 0 errors),
its failure on release 2.4's RTL and its twelve damaged copies, and the
bridge proof with check 5, its seven wrong changes and its covers, with
check 5 failing on release 2.3's bridge. Release 2.2's figures equal s15's.
The hand-over sets of releases 2.2 and 2.5 were built and checked, and
each of the 19 damaged copies of each set failed the check; release 2.5's
views give a clk_core minimum period of 651.3 ps at SS. The lines of the
logs that name a check, a verdict or an own check are in
``runs/release_s16.txt``, and release 2.5's manifest in
``runs/release_2.5_manifest.txt``. Releases 1.0 to 2.1 and 2.4 were not
part of the run; their last release run is s15.

Worst paths
-----------

The ten worst endpoints of run s6, listed by ``scripts/worst_paths.py``
from the timing facts of the sign-off run (``timing/*/sta.tsv``). They are
the same endpoints, with the same slack, as in s3.

Setup at SS, functional mode:

=========  =======================  ====================================  =========================================================
slack ps   unit                     stage                                 endpoint from startpoint
=========  =======================  ====================================  =========================================================
+28.0      FFT twiddle multiplier   2 of 4, partial products              ``u_fft.u_twiddle2.im_im_high[19]`` from ``w_im[9]``
+29.9      FFT twiddle multiplier   2 of 4, partial products              ``u_fft.u_twiddle2.im_im_high[17]`` from ``w_im[9]``
+30.1      basis generator          3, partial products of x g            ``u_basis.cube_im_low[21]`` from ``g_floor_im[3]``
+30.2      basis generator          3, partial products of x g            ``u_basis.cube_im_low[20]`` from ``g_floor_im[3]``
+31.6      basis generator          3, partial products of x g            ``u_basis.cube_re_low[13]`` from ``g_floor_re[1]``
+31.8      FFT twiddle multiplier   2 of 4, partial products              ``u_fft.u_twiddle1.re_re_low[22]`` from ``w_re[3]``
+32.4      basis generator          5, partial products of x h            ``u_basis.fifth.fifth_re_low[23]`` from ``h_floor_re[1]``
+32.6      basis generator          3, partial products of x g            ``u_basis.cube_im_low[25]`` from ``g_floor_im[3]``
+32.7      FFT twiddle multiplier   2 of 4, partial products              ``u_fft.u_twiddle2.im_im_low[23]`` from ``w_im[3]``
+33.1      basis generator          5, partial products of x h            ``u_basis.fifth.fifth_re_low[24]`` from ``h_floor_re[1]``
=========  =======================  ====================================  =========================================================

All ten are one 16 x 9 product each: the recoding of the coefficient or
magnitude byte, a carry-save tree of full adders and the final
carry-propagate adder, all in one stage. On the worst path the recoding
takes about 140 ps from the register's output, because one bit of ``w_im``
drives a select line with 23 loads; the carry-save tree takes about 240 ps
and the final adder about 265 ps. If the period were cut, we
would first keep each product in carry-save form and move its final
addition into the next stage, whose adder already sums the two halves.
That adds no stage, so the latency bound (3 cycles of margin at K = 5)
still holds. After that, the coefficient registers could be copied once
for each half so that each select line has half the loads, and the cells
of these cones could move to SLVT (10.7% of cells are SLVT against the 32%
allowed).

Hold at FF, both modes (the functional and shift modes give the same
slack on these endpoints):

=========  =================================  ==========================  =========================================================================
slack ps   unit                               stage                       endpoint from startpoint
=========  =================================  ==========================  =========================================================================
+9.9       FFT twiddle multiplier             scan hop                    ``u_fft.u_twiddle1.imag_sum[8]/SI`` from ``w_re[2]``
+10.0      FFT delay line 4                   scan hop                    ``u_fft.u_delay4.line[29][15]/SI`` from ``u_fft.u_twiddle2.im_im_low[1]``
+10.2      Gram lane                          scan hop                    ``u_lane.first_7[4]/SI`` from ``first_7[2]``
+10.2      basis generator, fifth order       scan hop                    ``u_basis.fifth.im6[13]/SI`` from ``fifth_im[14]``
+10.4      FFT delay line 2                   scan hop                    ``u_fft.u_delay2.din_last[15]/SI`` from ``u_fft.u_stage1.out_re[1]``
+10.5      FFT delay line 5                   scan hop                    ``u_fft.u_delay5.line[15][12]/SI`` from ``u_fft.u_stage5.out_re[1]``
+10.6      register bridge                    AHB-Lite write data input   ``u_bridge.held_wdata[1]/D`` from port ``hwdata[1]``
+10.7      FFT butterfly 1                    scan hop                    ``u_fft.u_stage1.out_im[14]/SI`` from ``out_im[2]``
+10.7      Gram lane                          scan hop                    ``u_lane.operand_second[18]/SI`` from ``operand_second[20]``
+10.8      FFT twiddle multiplier 3           scan hop                    ``u_fft.u_twiddle3.real_sum[13]/SI`` from ``real_high[2]``
=========  =================================  ==========================  =========================================================================

Nine of the ten are scan hops, where one flop's output goes straight to the
scan input of its neighbour in the chain, and one is the write-data input
of the bridge, whose budget allows a minimum input delay of 0 ns. All were
repaired to the flow's hold margin of 10 ps, which is where they land.
Hold does not follow the period, so a faster clock would move these only
through the clock tree. The first change to try would be a larger hold
margin in the repair after the clock tree, since the scan hops have no
functional path to slow down.

Worst paths of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ten worst endpoints of run s9 for release 2.0, listed by
``scripts/worst_paths.py``::

  setup, SS, func
  slack ps  mode   unit                                endpoint  <-  startpoint
      22.1  func   capture                             u_capture.pair_level[2]$_SDFF_PP0_/D  <-  fb_tvalid
      25.2  func   basis generator, fifth-order term   u_basis.fifth.fifth_im_high[16]/D  <-  u_basis.fifth.fifth_im_vector0[17]/QN
      26.8  func   FFT butterfly                       u_fft.u_stage8.out_im[13]/D  <-  u_fft.u_stage7.out_im[0]/QN
      27.1  func   FFT delay line                      u_fft.u_delay2.din_last[21]/D  <-  u_fft.u_stage1.out_im[0]/QN
      27.5  func   FFT delay line                      u_fft.u_delay8.line[0][31]/D  <-  u_fft.u_stage7.out_im[0]/QN
      27.6  func   Gram lane                           u_lane.fold_im[40]/D  <-  u_lane.bin_sum_im_carry[29]/QN
      28.0  func   FFT delay line                      u_fft.u_delay2.din_last[29]/D  <-  u_fft.u_stage1.out_im[4]/QN
      28.2  func   FFT delay line                      u_fft.u_delay8.line[0][29]/D  <-  u_fft.u_stage7.out_im[0]/QN
      29.0  func   FFT delay line                      u_fft.u_delay2.din_last[31]/D  <-  u_fft.u_stage1.out_im[0]/QN
      29.1  func   capture                             u_capture.capturing$_SDFFE_PP0P_/D  <-  ref_tvalid

  hold, FF, func and shift
  slack ps  mode   unit                                endpoint  <-  startpoint
       9.7  both   register bridge                     u_bridge.held_wdata[13]/D  <-  hwdata[13]
       9.9  both   FFT twiddle multiplier              u_fft.u_twiddle1.imag_partial[18]/SI  <-  u_fft.u_stage3.out_im[9]/QN
      10.1  both   FFT butterfly                       u_fft.u_stage4.out_re[4]/SI  <-  u_fft.u_stage4.out_re[3]/QN
      10.1  both   FFT delay line                      u_fft.u_delay4.line[15][14]/SI  <-  u_fft.u_stage3.out_re[2]/QN
      10.1  both   FFT butterfly                       u_fft.u_stage3.out_im[4]/SI  <-  u_fft.u_stage3.out_im[7]/QN
      10.3  both   Gram lane                           u_lane.weighted_rr_multiplicand[9]/SI  <-  u_lane.weighted_ri_multiplicand[9]/QN
      10.4  both   FFT butterfly                       u_fft.u_stage3.out_re[4]/SI  <-  u_fft.u_stage3.out_re[8]/QN
      10.4  both   FFT butterfly                       u_fft.u_stage7.count[0]$_SDFF_PP1_/SI  <-  u_fft.u_stage7.out_im[5]/QN
      10.4  both   Gram lane                           u_lane.weighted_rr_multiplicand[8]/SI  <-  u_lane.weighted_ri_multiplicand[6]/QN
      10.7  both   register bridge                     u_bridge.held_wdata[8]/D  <-  hwdata[8]

At 678.17 ps the carry-save stages are no longer the worst. The worst setup
path is the stream handshake, ``fb_tvalid`` into the capture unit's pairing
level, the budget that review finding F6 restated (about 150 ps of logic
behind the hold buffers). Then come the basis generator's fifth-order high
sum, and the stage 7 and stage 1 butterflies into their delay lines, whose
rounding and saturation sit behind the 17-bit add as in release 1.1 (review
finding G1). For a faster clock these are the first to change: the
handshake as a late select of ``tvalid``, and the butterfly's rounding
increment into the adder's carry-in with saturation from its carry-out.
Hold is bound by the AHB-Lite write data into the bridge's held fields and
by scan hops, at the flow's 10 ps margin.
