Runs t5 to t7: release 2.1's RTL and clock tree
===============================================

Release 2.1 starts from release 2.0's breakdown of run s9 (run record
"Power of release 2.0 by unit and kind"). Its RTL is release 1.1's with
the FFT's flop delay lines of 8 to 32 samples as rings and the memory
delay lines loading each half word only when it is needed (specification,
Release 2.1). Each trial ran the grade's flow from synthesis to the ECO
stage in ``build/grade21`` with the outline sized from release 2.1's own
netlist (456 rows, 3,164 sites, 53.60%), and then ``signoff run`` with
``--only size,placement,parasitics,power,slack,clocks,electrical`` on a
copy of its final layout (t5 without ``size`` and ``placement``). Power is
sign-off's, at TT on the workload test; "cells" is its clock, sequential
and combinational power together.

The three trials differ only in the clock tree:

* t7: the tree as in release 2.0, leaves aiming at the libraries' 37.5 ps
  at SS, and the root buffer ``BUFx16f`` at the head of every tree,
  including the one behind each leaf gate.
* t5: leaves aiming at 55 ps at SS.
* t6: as t5, with ``BUFx4`` as the root buffer.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         s9 (2.0)    t2          t7          t5          t6
=============================  ==========  ==========  ==========  ==========  ==========
RTL                            2.0         1.1         2.1         2.1         2.1
flops                          12,888      10,499      10,415      10,415      10,415
clock buffers of the tree      1,273       \           1,613       1,045       1,544
placed WNS                     +9.2 ps     +15.4 ps    +13.4 ps    +13.4 ps    +13.4 ps
routed WNS, flow's timer       +22.2 ps    +19.2 ps    +18.8 ps    +24.2 ps    +20.8 ps
cell area, um2                 10,278      9,153       9,358       9,163       9,123
SLVT, final                    5.2%        16.6%       18.3%       20.8%       19.7%
sign-off setup, SS func        +22.1 ps    +23.5 ps    +22.6 ps    +26.7 ps    +21.5 ps
sign-off hold, FF              +9.7 ps     +8.7 ps     +9.1 ps     +9.7 ps     +9.7 ps
clock power, mW                8.21        \           6.99        6.31        6.08
sequential power, mW           13.89       \           9.58        9.45        9.43
combinational power, mW        8.59        \           9.30        9.36        9.34
standard cells, mW             30.68       27.3        25.88       25.13       24.86
clock-pin slew, TT             34.4 ps     \           32.7 ps     36.8 ps     33.8 ps
=============================  ==========  ==========  ==========  ==========  ==========

t2's power is its total of 77.2 mW less the SRAMs' 49.95 mW of run s9,
which its run did not split; "\\" marks figures that its run did not give.

Report lines behind the changes
-------------------------------

Each RTL or tree change answers lines of run s9's reports (sign-off's
per-instance power of release 2.0, ``power/instances.tsv``, in W, and the
tree step's log of its layout) and of the breakdown by unit:

* Flop delay lines, one of the 1,024 flops of ``u_delay4`` that load at
  every edge, and the unit's row of the breakdown::

    u_fft.u_delay4.line[31][0]$_DFF_P_   SDFHx1_ASAP7_75t_L   ...   1.51191784425464e-6
    u_fft.u_delay4     2547   1.625   0.480   0.002   2.107   6.9   473.5

* Memory delay lines, registers that load at every edge though their
  data changes every other one::

    u_fft.u_delay1.rdata_high[3]$_DFF_P_   SDFHx1_ASAP7_75t_R   ...   1.975523446162697e-6
    u_fft.u_delay1.din_first[3]$_DFF_P_    SDFHx1_ASAP7_75t_R   ...   1.5190713611445972e-6

* Clock tree, leaves at the libraries' slew and seven registers to most
  leaf buffers::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps ...
    [INFO CTS-0016]     Fanout distribution for the current clock = ... 6:140, 7:683, ...

* Multipliers, lane and sums: the breakdown's rows of ``u_lane`` (6.64 mW,
  2,255 flops), ``u_basis`` (3.40 mW) and the four twiddle multipliers
  (2.10 to 2.18 mW each), with release 2.0's carry-save registers 4,584
  flops and 5.90 mW of them.

What each change gave
---------------------

* Release 1.1's multipliers (t2 against s9, different outlines): 2,389
  flops and about 1,120 um2 fewer, about 3.4 mW less.
* Rings and memory delay lines (t7 against t2): the FFT's ``u_delay4`` to
  ``u_delay6`` fell from 3.77 to 1.64 mW and ``u_delay1`` to ``u_delay3``
  from 1.63 to 1.28 mW by the breakdown (run s9 against t6), for about
  200 um2 more cells (the word selects, and 935 leaf gates against
  release 1.1's 639). Standard
  cells came to 25.88 mW, 0.12 mW inside the goal.
* Leaf slew of 55 ps (t5 against t7): 568 fewer clock buffers, 0.75 mW and
  195 um2 less, clock-pin slew at TT 36.8 ps against sign-off's 60 ps.
* ``BUFx4`` at the head of each gated branch (t6 against t5): in t5, 390
  leaf gates of six or seven registers drove a ``BUFx16f`` each. In t6 914
  gates drive a ``BUFx4``, so there are more buffers, but they are small:
  0.27 mW and 40 um2 less, and 5 ps less setup slack at sign-off.

We took t6's settings: 24.86 mW and 9,123 um2 against goals of 26.0 mW and
9,450 um2, with sign-off setup of +21.5 ps, 0.6 ps under release 2.0's.

Seen on the way
---------------

* Release 1.0's flow settings fix its own outline (``FROZEN_CORE``), which
  release 2.1's settings must clear until its own freeze; the first
  placement of release 2.1 took release 1.0's core by mistake and was
  stopped.
* The first sizing found no outline: neither grid next to the ideal height
  had a width next to the ideal area within 1% of 1.4:1. The sizing now
  also tries every width of those two grids within 1% of the aspect
  (specification, Release 2.1, Outline); releases 1.0 and 2.0 never reach
  that branch.
* The sums' part of the tree is 369 buffers and 0.77 mW in t6, while its
  2,250 flops take 0.02 mW: the sums' unit gate is open while the lane
  runs, and each add loads once in 128 cycles. Opening that gate only for
  the adds would save most of it; it needs a change in the sequencer's
  gate enables and was not taken, since the goals are met without it.

Not checked in these trials: IR drop, DRC, LVS, antennas and the rest of
sign-off; the freeze run does them.
