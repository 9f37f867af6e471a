Power of release 2.0 by unit and kind
=====================================

Sign-off gives release 2.0 (level ``dpd_lse_1475``, 1474.56 MHz) 80.64 mW
at full load in run s9, built from the sources of commit ``3a549a5``. It
computes this at TT in functional mode, with the activity of the workload
test (``test=workload``, seed 1) over its 39.7 us, taken from a simulation
without cell delays, so glitch power is left out. Its report splits the
standard cells only into clock, sequential and combinational power. We
broke that figure and the cell area down by unit and by kind of cell with
``make power-breakdown`` (``scripts/power_breakdown.py`` of commit
``dff63a0``), which reads the run's per-instance power table and report,
the routed netlist ``build/grade/dpd_lse/final.v`` and the cell and macro
LEFs. Its sums equal the report's figures:

==============================================  ==============  =========
figure                                          this breakdown  report
==============================================  ==============  =========
clock power, mW (tree buffers and clock gates)           8.212      8.212
sequential power, mW (flops)                            13.887     13.887
combinational power, mW (all other cells)                8.586      8.586
standard-cell power, mW                                 30.684     30.684
standard-cell area, um2                              10277.996  10277.996
macro area, um2                                       2735.392   2735.392
==============================================  ==============  =========

Cells are given to units as follows.

* Flops, SRAMs and tie cells take the unit of their instance names. The
  FFT is split into its delay lines (``u_fft.u_delayN``), twiddle
  multipliers (``u_fft.u_twiddleN``) and butterfly stages
  (``u_fft.u_stageN``). The rest of ``u_fft``, with its three delay-line
  SRAMs, is one row.
* A tree buffer or clock gate takes the unit of the registers it clocks.
  One that drives registers itself goes to the unit holding most of them,
  and one that only drives other clock cells serving several units is
  counted as clock trunk.
* Every other cell is followed forward through combinational cells and
  buffers to the registers, clock gates and SRAMs it reaches, and goes to
  the unit with most of them. Where two units tie, the cell is shared
  evenly. That happened for 2,003 cells (0.70 mW), nearly all of them
  butterfly logic that feeds its stage's delay line and output register
  with the same number of bits. The 81 cells that reach only output ports
  take the unit of the registers that feed them. No cell was left
  unattributed.

Standard cells and SRAMs
------------------------

The SRAM figures are estimates. Their Liberty models are typical-only, and
sign-off counts 2 mW for each of the eight macros while it is enabled, on
top of what the models give. All three rows come from run s9's reports
(``macro_power_mw`` against the rest of ``power_mw``).

=======  ==================  =============  ==================  ====================  =========
release  level               clk_core, MHz  standard cells, mW  SRAMs, mW (estimate)  total, mW
=======  ==================  =============  ==================  ====================  =========
1.0      ``dpd_lse``                1228.8               22.79                 45.21      68.00
1.1      ``dpd_lse_eco``            1228.8               22.80                 45.21      68.01
2.0      ``dpd_lse_1475``          1474.56               30.68                 49.95      80.64
=======  ==================  =============  ==================  ====================  =========

The SRAMs are 62% of release 2.0's figure. Of their 49.95 mW, 16.00 mW is
the allowance of 2 mW a macro and 33.95 mW comes from the models (29.21 mW
in releases 1.0 and 1.1, at the lower clock).

By kind
-------

==============  =====  ===========  ============  ==========  ========  =======  ========
kind            cells  internal mW  switching mW  leakage mW  total mW  share %  area um2
==============  =====  ===========  ============  ==========  ========  =======  ========
flops           12888       12.189         1.680       0.018    13.887     45.3    4708.8
tree buffers     1281        3.407         3.952       0.008     7.367     24.0     347.3
clock gates       834        0.579         0.263       0.002     0.844      2.8     219.0
hold buffers     2809        0.335         0.089       0.000     0.424      1.4     237.2
repair buffers   1769        0.104         0.456       0.007     0.567      1.8     159.8
combinational   41981        3.202         4.364       0.028     7.595     24.8    4586.1
tie cells         453        0.000         0.000       0.000     0.000      0.0      19.8
standard cells  62015       19.817        10.804       0.064    30.684    100.0   10278.0
==============  =====  ===========  ============  ==========  ========  =======  ========

For comparison, release 1.1 (run s9's ``dpd_lse_eco``, with the routed
netlist ``build/eco/final.v``) by the same script:

==============  =========  ======  =======  =========  ======  ========  ==========
kind            1.1 cells  1.1 mW  1.1 um2  2.0 cells  2.0 mW  2.0 um2   change, mW
==============  =========  ======  =======  =========  ======  ========  ==========
flops              10,499   9.735  3,832.9     12,888  13.887   4,708.8      +4.152
tree buffers        1,249   5.195    304.7      1,281   7.367     347.3      +2.172
clock gates           639   0.445    167.8        834   0.844     219.0      +0.399
hold buffers        2,791   0.347    242.0      2,809   0.424     237.2      +0.077
repair buffers      2,028   0.791    170.9      1,769   0.567     159.8      -0.224
combinational      37,644   6.285  4,173.9     41,981   7.595   4,586.1      +1.310
tie cells             154   0.000      6.7        453   0.000      19.8      +0.000
standard cells     55,004  22.798  8,898.9     62,015  30.684  10,278.0      +7.886
==============  =========  ======  =======  =========  ======  ========  ==========

The standard cells take 7.89 mW (35%) more for a clock 20% faster. Flops
and tree buffers account for 6.32 mW of the rise.

By unit
-------

================  =====  ===========  ============  ==========  ========  =======  ========
unit              cells  internal mW  switching mW  leakage mW  total mW  share %  area um2
================  =====  ===========  ============  ==========  ========  =======  ========
u_lane            10983        4.511         2.119       0.010     6.641     21.6    1978.3
u_basis            7114        2.256         1.134       0.006     3.396     11.1    1125.7
u_fft.u_twiddle1   5433        1.275         0.900       0.005     2.179      7.1     761.6
u_fft.u_twiddle4   4211        1.283         0.891       0.004     2.177      7.1     641.0
u_fft.u_delay4     2547        1.625         0.480       0.002     2.107      6.9     473.5
u_fft.u_twiddle2   4674        1.236         0.858       0.004     2.097      6.8     684.1
u_fft.u_twiddle3   4308        1.242         0.850       0.004     2.096      6.8     649.7
u_fft.u_delay5     1358        0.827         0.256       0.001     1.084      3.5     247.0
u_capture          1487        0.694         0.292       0.001     0.987      3.2     248.7
u_sums             6472        0.422         0.541       0.010     0.973      3.2    1479.0
u_fft.u_delay6      891        0.435         0.147       0.001     0.582      1.9     145.0
u_store            1397        0.340         0.223       0.001     0.563      1.8     244.3
u_fft.u_delay2      753        0.373         0.176       0.001     0.550      1.8     126.9
u_fft.u_delay3      676        0.371         0.174       0.001     0.546      1.8     118.6
u_fft.u_delay1      702        0.368         0.167       0.001     0.535      1.7     121.9
u_fft (rest)        880        0.180         0.182       0.000     0.362      1.2      73.9
u_fft.u_delay7      564        0.244         0.102       0.001     0.346      1.1      85.5
u_bridge            657        0.259         0.068       0.000     0.327      1.1     110.9
u_fft.u_stage8      479        0.140         0.116       0.002     0.258      0.8      60.7
u_fft.u_delay8      482        0.156         0.097       0.001     0.254      0.8      64.6
u_weights           586        0.145         0.079       0.000     0.224      0.7      86.7
u_fft.u_stage6      465        0.123         0.093       0.002     0.217      0.7      58.7
u_fft.u_stage2      460        0.117         0.078       0.002     0.196      0.6      58.3
u_fft.u_stage4      454        0.116         0.073       0.002     0.191      0.6      58.9
u_binsel            301        0.147         0.036       0.000     0.183      0.6      52.0
u_fft.u_delay9      344        0.092         0.076       0.000     0.168      0.5      43.5
u_fft.u_stage9      412        0.102         0.061       0.000     0.164      0.5      52.6
u_fft.u_stage3      406        0.102         0.058       0.001     0.162      0.5      52.5
u_fft.u_stage7      399        0.100         0.050       0.000     0.151      0.5      51.8
u_fft.u_stage1      414        0.095         0.043       0.001     0.138      0.5      52.5
u_fft.u_stage5      393        0.094         0.041       0.000     0.136      0.4      51.4
u_seq               197        0.081         0.026       0.000     0.108      0.4      33.6
u_reset              44        0.034         0.004       0.000     0.039      0.1       8.3
u_csr               758        0.018         0.007       0.001     0.026      0.1     127.9
u_ahb               270        0.014         0.005       0.000     0.019      0.1      39.4
clock trunk          44        0.200         0.303       0.000     0.503      1.6       8.8
not attributed        0        0.000         0.000       0.000     0.000      0.0       0.0
standard cells    62015       19.817        10.804       0.064    30.684    100.0   10278.0
================  =====  ===========  ============  ==========  ========  =======  ========

Unit by kind, in mW with the cell counts of flops, tree buffers and
combinational cells (hold, repair and gate columns hold the other kinds):

================  =====  =======  ====  =======  =======  =======  =========  ====  =======  ========
unit              flops  flop mW  tree  tree mW  gate mW  hold mW  repair mW  comb  comb mW  total mW
================  =====  =======  ====  =======  =======  =======  =========  ====  =======  ========
u_lane             2255    2.325   412    2.561    0.532    0.020      0.015  7302    1.188     6.641
u_basis            1264    1.859    40    0.549    0.003    0.013      0.008  5634    0.965     3.396
u_fft.u_twiddle1    605    0.914    11    0.241    0.000    0.001      0.080  4638    0.943     2.179
u_fft.u_twiddle4    605    0.978    10    0.222    0.000    0.000      0.106  3458    0.871     2.177
u_fft.u_delay4     1024    1.554    18    0.371    0.000    0.014      0.002  1381    0.167     2.107
u_fft.u_twiddle2    605    0.913    12    0.220    0.000    0.002      0.114  3907    0.849     2.097
u_fft.u_twiddle3    605    0.940    10    0.220    0.000    0.003      0.078  3571    0.856     2.096
u_fft.u_delay5      512    0.784     9    0.191    0.000    0.004      0.001   784    0.103     1.084
u_capture           378    0.385    74    0.282    0.041    0.157      0.053   437    0.069     0.987
u_sums             2402    0.019   389    0.780    0.163    0.004      0.003  2767    0.004     0.973
u_fft.u_delay6      256    0.405     3    0.064    0.000    0.004      0.002   600    0.108     0.582
u_store             389    0.193    60    0.266    0.058    0.020      0.000   320    0.026     0.563
u_fft.u_delay2      200    0.338     3    0.066    0.000    0.012      0.020   479    0.114     0.550
u_fft.u_delay3      199    0.334     4    0.085    0.000    0.012      0.021   408    0.095     0.546
u_fft.u_delay1      201    0.330     4    0.086    0.000    0.008      0.018   442    0.094     0.535
u_fft (rest)         44    0.073     3    0.066    0.000    0.124      0.000   234    0.099     0.362
u_fft.u_delay7      128    0.214     2    0.044    0.000    0.000      0.003   418    0.085     0.346
u_bridge            179    0.124    56    0.196    0.004    0.000      0.001   292    0.001     0.327
u_fft.u_stage8       45    0.120     1    0.022    0.000    0.000      0.005   414    0.111     0.258
u_fft.u_delay8       64    0.117     1    0.023    0.000    0.003      0.007   398    0.104     0.254
u_weights           125    0.070    23    0.124    0.023    0.004      0.000   164    0.003     0.224
u_fft.u_stage6       45    0.103     1    0.023    0.000    0.000      0.001   410    0.091     0.217
u_fft.u_stage2       45    0.105     0    0.000    0.000    0.001      0.000   401    0.090     0.196
u_fft.u_stage4       45    0.093     0    0.000    0.000    0.001      0.003   392    0.095     0.191
u_binsel             97    0.108    16    0.049    0.006    0.007      0.000   125    0.011     0.183
u_fft.u_delay9       32    0.056     0    0.011    0.000    0.000      0.015   306    0.086     0.168
u_fft.u_stage9       45    0.066     0    0.011    0.000    0.002      0.004   346    0.082     0.164
u_fft.u_stage3       45    0.080     0    0.000    0.000    0.000      0.003   338    0.078     0.162
u_fft.u_stage7       45    0.070     0    0.000    0.000    0.000      0.003   342    0.077     0.151
u_fft.u_stage1       45    0.071     0    0.000    0.000    0.004      0.000   327    0.064     0.138
u_fft.u_stage5       45    0.068     0    0.000    0.000    0.001      0.000   334    0.066     0.136
u_seq                50    0.035    17    0.068    0.005    0.000      0.000    90    0.000     0.108
u_reset              16    0.031     1    0.007    0.000    0.001      0.000    12    0.000     0.039
u_csr               196    0.007    49    0.015    0.002    0.000      0.001   394    0.001     0.026
u_ahb                52    0.005    10    0.011    0.001    0.000      0.000   116    0.000     0.019
clock trunk           0    0.000    42    0.497    0.005    0.000      0.000     0    0.000     0.503
not attributed        0    0.000     0    0.000    0.000    0.000      0.000     0    0.000     0.000
================  =====  =======  ====  =======  =======  =======  =========  ====  =======  ========

Observations
------------

* Flops. The 12,888 flops take 13.89 mW, 45% of the standard-cell power,
  in 46% of the cell area. The FFT holds 5,485 of them and 8.73 mW. Its
  flop delay lines ``u_delay4`` to ``u_delay9`` are 2,016 line registers,
  clocked in every cycle behind the FFT's single clock gate, and take
  3.13 mW (1.55 uW a flop). ``u_delay4`` alone, 1,024 flops, takes
  1.55 mW. The three longest lines sit in SRAMs, and their wrappers
  ``u_delay1`` to ``u_delay3`` keep 600 flops (1.00 mW).
* Carry-save registers. The partial sums and carries, carry-save vectors,
  recoded Booth digits and multiplicand copies of the grade's multipliers
  are 4,584 flops and take 5.90 mW: 2,116 flops and 3.11 mW in the four
  twiddle multipliers, 1,812 and 1.93 mW in the lane and 656 and 0.87 mW
  in the basis generator. The lane (1,046 to 2,255 flops), the twiddle
  multipliers (434 to 605 each) and the basis generator (920 to 1,264)
  make 2,237 of the 2,389 flops that release 2.0 adds to release 1.1.
* Tree buffers. The 1,281 tree buffers, one for every 10.7 of the 13,730
  clock sinks (flops, SRAMs and clock gates), take 7.37 mW, 24% of the
  standard-cell power in 3.4% of the area. The lane has the largest
  share, 412 buffers and 2.56 mW, more than its own flops (2.33 mW). Its
  flops are gated in groups of six or seven, and the tree has a buffer
  behind nearly every such gate: 323 buffers each drive the flops of one
  gate (1.77 mW), and 64 more carry the clock to the gates (0.56 mW). In
  release 1.1 the lane had 188 tree buffers (1.02 mW). The FFT's whole
  tree under its one gate is 100 buffers for about 5,490 sinks (2.16 mW).
  In the Gram sums, the 30 buffers that carry the clock to its 351 gates
  take 0.59 mW, while the 2,402 flops behind those gates, which open
  rarely, take 0.02 mW. The clock trunk is 42 buffers and the gates
  ``u_cg_fft`` and ``u_cg_store`` (0.50 mW). Because the FFT is split into
  its parts, its gate and the upper ten buffers of its tree (0.20 mW) count
  as trunk. We have not tried driving the small gated nets from their
  gates alone.
* Hold buffers. The 2,809 hold buffers take 0.42 mW and 237 um2 (2.3% of
  the cell area). 1,220 of them end only at SRAM inputs (spectra store
  498, the FFT's delay-line SRAMs 311, capture buffer 208, weight table
  203), and another 215 in the FFT reach both an SRAM and flops. 922 end
  only at scan inputs of flops (0.08 mW, 73 um2). About 200 in
  ``u_capture`` sit between the stream ports' input buffers and the
  capture registers and take 0.15 mW, the largest part of the hold power.
* Combinational cells take 7.60 mW in 4,586 um2, most of it in the four
  twiddle multipliers (0.85 to 0.94 mW each), the lane (1.19 mW) and the
  basis generator (0.97 mW). Repair buffers take 0.57 mW, 0.22 mW less
  than in release 1.1 with 259 fewer buffers.

What was run and what was not
-----------------------------

* ``make power-breakdown`` with ``SIGNED_OFF`` and ``NETLIST`` naming run
  s9's folders of release 2.0 and release 1.1, and once on release 1.0
  (``build/dpd_lse/final.v``, 22.786 mW). Each matched its report to the
  last printed digit, and every instance of each netlist matched the power
  table by name and cell.
* ``make power-breakdown-test`` on release 2.0's inputs. The undamaged
  copy passes, and every damaged one fails:

::

  asap7sc7p5t_28_R_1x_220121a.lef.no_size.sed: power_breakdown fails as it should
  FAIL: INVx1_ASAP7_75t_R has no size in its LEF
  instances.tsv.lost_flop.sed: power_breakdown fails as it should
  FAIL: u_ahb.bridge_addr[10]$_DFFE_PP_ is in the netlist but not in the power table: another run?
  instances.tsv.truncated_line.sed: power_breakdown fails as it should
  FAIL: build/power_breakdown/bad/run/power/instances.tsv:138223: 4 fields instead of 6: ...
  report.json.cell_area.sed: power_breakdown fails as it should
  FAIL: breakdown differs from the sign-off report: standard-cell area, um2: 10277.9960 here, 910277.9960 in the report
  report.json.sequential_power.sed: power_breakdown fails as it should
  FAIL: breakdown differs from the sign-off report: sequential power, mW (flops): 13.8868 here, 113.8868 in the report; ...
  no power table: power_breakdown fails as it should
  FAIL: missing input build/power_breakdown/bad/run/power/instances.tsv

* We ran no power analysis of our own. Every figure is sign-off's, at TT
  and without glitches, and the SRAM figures are estimates.
* The units rest on the flat netlist and the rules above, not on the RTL
  hierarchy, which the netlist no longer has. Logic of one unit that
  feeds another unit's registers counts with those registers. The
  enable and reset fan-out buffers that reach more than a hundred
  registers (124 cells, 13 um2 and about 1 uW) go to the unit with the
  most of them.
