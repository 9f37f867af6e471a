Power of release 2.1 by unit and kind
=====================================

Release 2.1's freeze run g2 (commit ``58aaf7a``, ``signoff run --record``)
gives 74.83 mW at full load, 24.86 mW of it in standard cells, against the
goals of 76.0 and 26.0 mW. The tables below are the output of ``make
power-breakdown`` on that run and its routed netlist, taken in whole; the
method is the one of the run record "Power of release 2.0 by unit and
kind". Trial t6 had the same layout, byte for byte, and the same breakdown.

Against release 2.0 (run s9):

* Flops fell from 12,888 to 10,415 and from 13.89 to 9.43 mW: release 2.0's
  carry-save registers are gone, and the ring words and the memory delay
  lines' half words load only when written.
* Tree buffers fell from 7.37 to 5.45 mW and from 347 to 203 um2, though
  there are more of them (1,552 against 1,281): most are ``BUFx4`` behind
  leaf gates and switch only while their gate is open.
* Combinational logic rose from 7.60 to 7.91 mW with release 1.1's
  multipliers, whose product stages carry their sums through in one cycle,
  and repair buffers from 0.57 to 0.98 mW.
* Clock gates rose from 834 to 935, with five to each ring word.
* The sums keep 369 tree buffers and 0.77 mW of clock power for 2,250 flops
  that take 0.02 mW, because their unit gate is open while the lane runs.
* The SRAMs' figure is 49.97 mW against 49.95 mW: release 2.1 enables its
  macros in the same cycles as release 2.0, so it claims no saving there.

Against the sign-off report
---------------------------

==============================================  ==============  ========
figure                                          this breakdown  report
==============================================  ==============  ========
clock power, mW (tree buffers and clock gates)           6.081     6.081
sequential power, mW (flops)                             9.435     9.435
combinational power, mW (all other cells)                9.342     9.342
standard-cell power, mW                                 24.858    24.858
standard-cell area, um2                               9123.187  9123.187
macro area, um2                                       2735.392  2735.392
==============================================  ==============  ========

Standard cells and SRAMs
------------------------

==================================================  ======
part                                                mW
==================================================  ======
standard cells (clock, sequential, combinational)   24.858
SRAM macros from their Liberty (8)                  33.970
SRAM allowance (report macro power less the above)  16.000
total in the report                                 74.828
==================================================  ======

By kind
-------

==============  =====  ===========  ============  ==========  ========  =======  ========
kind            cells  internal mW  switching mW  leakage mW  total mW  share %  area um2
==============  =====  ===========  ============  ==========  ========  =======  ========
flops           10415        8.104         1.294       0.037     9.435     38.0    3824.0
tree buffers     1552        2.258         3.188       0.004     5.450     21.9     203.3
clock gates       935        0.577         0.052       0.003     0.631      2.5     245.5
hold buffers     3330        0.367         0.094       0.000     0.461      1.9     284.6
repair buffers   2130        0.167         0.796       0.012     0.975      3.9     181.7
combinational   38593        3.537         4.274       0.094     7.905     31.8    4377.3
tie cells         154        0.000         0.000       0.000     0.000      0.0       6.7
standard cells  57109       15.010         9.697       0.150    24.858    100.0    9123.2
==============  =====  ===========  ============  ==========  ========  =======  ========

By unit
-------

================  =====  ===========  ============  ==========  ========  =======  ========
unit              cells  internal mW  switching mW  leakage mW  total mW  share %  area um2
================  =====  ===========  ============  ==========  ========  =======  ========
u_lane             8946        1.982         1.313       0.032     3.327     13.4    1328.9
u_basis            7177        2.053         1.208       0.028     3.289     13.2    1054.3
u_fft.u_twiddle1   4766        1.193         0.873       0.013     2.079      8.4     652.3
u_fft.u_twiddle2   4085        1.188         0.831       0.015     2.034      8.2     581.3
u_fft.u_twiddle3   3809        1.179         0.803       0.013     1.995      8.0     551.1
u_fft.u_twiddle4   3750        1.171         0.807       0.013     1.991      8.0     544.6
u_capture          1534        0.722         0.308       0.002     1.032      4.2     248.0
u_sums             6208        0.433         0.509       0.006     0.949      3.8    1353.9
u_fft.u_delay4     2466        0.465         0.246       0.003     0.713      2.9     560.7
u_store            1318        0.301         0.231       0.001     0.533      2.1     229.1
u_fft.u_delay5     1342        0.342         0.188       0.001     0.532      2.1     290.0
u_fft.u_delay3      640        0.294         0.158       0.001     0.453      1.8     111.5
u_fft.u_delay2      674        0.288         0.150       0.001     0.439      1.8     115.3
u_fft.u_delay6      876        0.267         0.131       0.001     0.399      1.6     162.9
u_fft.u_delay1      619        0.272         0.118       0.001     0.391      1.6     109.6
u_fft (rest)       1032        0.190         0.181       0.000     0.372      1.5      89.5
u_fft.u_delay7      544        0.246         0.102       0.001     0.349      1.4      83.5
u_fft.u_delay8      460        0.163         0.106       0.001     0.270      1.1      62.1
u_bridge            642        0.203         0.066       0.000     0.270      1.1     108.5
u_fft.u_stage8      442        0.151         0.113       0.002     0.266      1.1      58.1
u_fft.u_stage6      435        0.141         0.091       0.002     0.235      0.9      57.1
u_weights           600        0.135         0.086       0.000     0.221      0.9      87.2
u_fft.u_stage4      438        0.128         0.066       0.002     0.197      0.8      56.9
u_fft.u_stage2      409        0.123         0.070       0.002     0.196      0.8      54.6
u_fft.u_stage9      378        0.104         0.070       0.001     0.174      0.7      50.7
u_binsel            314        0.132         0.035       0.000     0.167      0.7      51.9
u_fft.u_stage7      374        0.107         0.058       0.001     0.166      0.7      50.2
u_fft.u_delay9      324        0.092         0.065       0.001     0.158      0.6      41.7
u_fft.u_stage1      374        0.100         0.051       0.001     0.151      0.6      49.7
u_fft.u_stage5      357        0.097         0.048       0.001     0.146      0.6      48.5
u_fft.u_stage3      358        0.098         0.045       0.001     0.145      0.6      49.0
u_seq               198        0.073         0.018       0.000     0.091      0.4      32.5
u_reset              52        0.034         0.005       0.000     0.039      0.2       8.9
u_csr               747        0.017         0.007       0.001     0.025      0.1     125.3
u_ahb               274        0.018         0.004       0.000     0.022      0.1      37.4
clock trunk         147        0.507         0.536       0.000     1.044      4.2      26.4
not attributed        0        0.000         0.000       0.000     0.000      0.0       0.0
standard cells    57109       15.010         9.697       0.150    24.858    100.0    9123.2
================  =====  ===========  ============  ==========  ========  =======  ========

Unit by kind
------------

================  =====  =======  ====  =======  =======  =======  =========  ====  =======  ========
unit              flops  flop mW  tree  tree mW  gate mW  hold mW  repair mW  comb  comb mW  total mW
================  =====  =======  ====  =======  =======  =======  =========  ====  =======  ========
u_lane             1046    1.141   190    0.765    0.165    0.013      0.155  7122    1.089     3.327
u_basis             920    1.557    36    0.379    0.003    0.015      0.056  5935    1.279     3.289
u_fft.u_twiddle1    434    0.741    25    0.193    0.000    0.009      0.134  4080    1.002     2.079
u_fft.u_twiddle2    434    0.762    28    0.190    0.000    0.007      0.155  3388    0.921     2.034
u_fft.u_twiddle3    434    0.787    30    0.183    0.000    0.005      0.129  3154    0.891     1.995
u_fft.u_twiddle4    434    0.808    36    0.215    0.000    0.004      0.159  3087    0.805     1.991
u_capture           378    0.397    99    0.308    0.032    0.162      0.055   436    0.078     1.032
u_sums             2250    0.016   369    0.772    0.150    0.004      0.002  2615    0.004     0.949
u_fft.u_delay4     1029    0.327   157    0.111    0.068    0.002      0.012   914    0.193     0.713
u_store             389    0.188    73    0.252    0.044    0.017      0.003   312    0.030     0.533
u_fft.u_delay5      516    0.237    78    0.117    0.039    0.003      0.004   570    0.132     0.532
u_fft.u_delay3      167    0.211    21    0.088    0.023    0.019      0.025   342    0.088     0.453
u_fft.u_delay2      168    0.215    20    0.061    0.023    0.013      0.023   399    0.104     0.439
u_fft.u_delay6      259    0.195    35    0.048    0.023    0.003      0.006   492    0.125     0.399
u_fft.u_delay1      169    0.206    18    0.048    0.023    0.011      0.017   361    0.086     0.391
u_fft (rest)         44    0.076     6    0.086    0.000    0.129      0.000   233    0.080     0.372
u_fft.u_delay7      128    0.213     7    0.051    0.000    0.001      0.003   394    0.081     0.349
u_fft.u_delay8       64    0.117     6    0.035    0.000    0.001      0.009   372    0.109     0.270
u_bridge            179    0.123    37    0.138    0.004    0.002      0.001   284    0.001     0.270
u_fft.u_stage8       45    0.119     3    0.025    0.000    0.000      0.009   368    0.113     0.266
u_fft.u_stage6       45    0.124     3    0.023    0.000    0.000      0.001   376    0.086     0.235
u_weights           125    0.075    30    0.122    0.016    0.004      0.000   157    0.004     0.221
u_fft.u_stage4       45    0.104     0    0.000    0.000    0.002      0.000   376    0.091     0.197
u_fft.u_stage2       45    0.103     1    0.009    0.000    0.001      0.000   351    0.082     0.196
u_fft.u_stage9       45    0.066     2    0.017    0.000    0.004      0.011   295    0.076     0.174
u_binsel             97    0.107    11    0.032    0.005    0.013      0.000   122    0.010     0.167
u_fft.u_stage7       45    0.075     2    0.015    0.000    0.002      0.002   306    0.072     0.166
u_fft.u_delay9       32    0.060     1    0.007    0.000    0.000      0.005   285    0.085     0.158
u_fft.u_stage1       45    0.070     2    0.016    0.000    0.004      0.000   298    0.062     0.151
u_fft.u_stage5       45    0.068     2    0.015    0.000    0.001      0.000   298    0.061     0.146
u_fft.u_stage3       45    0.071     1    0.007    0.000    0.003      0.000   294    0.063     0.145
u_seq                50    0.035    14    0.047    0.008    0.001      0.000    88    0.000     0.091
u_reset              16    0.029     1    0.008    0.000    0.002      0.000    10    0.000     0.039
u_csr               196    0.007    56    0.010    0.002    0.003      0.001   356    0.001     0.025
u_ahb                52    0.005     7    0.015    0.001    0.000      0.000   122    0.000     0.022
clock trunk           0    0.000   145    1.040    0.004    0.000      0.000     0    0.000     1.044
not attributed        0    0.000     0    0.000    0.000    0.000      0.000     0    0.000     0.000
================  =====  =======  ====  =======  =======  =======  =========  ====  =======  ========

Clock sinks (flops, macros and clock gates): 11358, tree buffers: 1552. Tie cells (154, 0.000 mW) are left out of the unit by kind table. Cells attributed from their fan-in because they reach only ports: 82. Cells shared evenly between units because their registers are split evenly: 1824, 0.613 mW. Shared cells make fractions, so the cell counts of a table may not add up to its total.
