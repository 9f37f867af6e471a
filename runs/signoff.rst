Whole sign-off runs on the routed design
========================================

Three whole runs of the sign-off command were made on the same routed
layout (run r2, unchanged since). Each took about 20 minutes with under
20 GB of memory.

=====  =========================  ==========================================
run    verdict                    what failed
=====  =========================  ==========================================
s1     SIGNOFF FAIL (then OPEN)   structure (unread inputs), crossings
                                  (request synchronizer cleared by the core
                                  reset), record (no recorded figures yet)
s2     SIGNOFF FAIL               structure: ``htrans[0]`` unread
s3     SIGNOFF PASS               none
=====  =========================  ==========================================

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

Figures of s3, recorded in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS dpd_lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================  ===========
figure                               s3
===================================  ===========
setup slack, func, SS                +28.0 ps
setup slack, shift, SS               +576 ps
hold slack, FF (both modes)          +9.9 ps
clock latency, mean                  252 ps
clock skew                           22.5 ps
clock slew                           26.5 ps
port-register skew                   7.6 ps
power, workload, TT                  68.7 mW (45.6 mW of it the SRAMs at 2 mW each)
static IR drop                       1.07% (7.5 mV)
placed cells                         54,941
utilisation                          57.2%
wire length                          250,430 um, none on M8 or M9
===================================  ===========

Not checked or estimated, as the run notes say: paths through the SRAMs use
typical-only views derated by 10%; the SRAMs are black boxes in DRC and LVS,
and ASAP7 has no LVS deck, so LVS traced metal to cell pins without device
extraction; the DRC deck ran on 47 of the die's 234 windows, and 19,948
markers in 12 rules that stock blocks also break are not judged; the
workload runs clk_fab at 2.5 ns while the functional mode signs it off at
2.4414 ns; glitch power is left out. The full set of lines is in
``runs/signoff_pass.txt``.
