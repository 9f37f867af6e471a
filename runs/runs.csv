run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
p1,stand-in top,placed,17.3,0.0,2.5,0.099,,7745.0,52083,31.9,synthesis with SLVT at its own price; SLVT at the 32% cap
p2,stand-in top,placed,25.7,0.0,2.6,,,7737.9,51856,29.2,SLVT priced 25% above its twins in synthesis
p3,dpd_lse,placed,29.7,0.0,2.5,,,7421.3,46569,11.8,first RTL; repair after placement still free to use xp cells
p4,dpd_lse,placed,23.9,0.0,1.5,,,7612.0,47023,8.5,layout dont-use list applied in every repair step
p5,dpd_lse,placed,25.6,0.0,1.6,0.099,,7568.8,46687,9.9,clk_fab timed at 3 x 813.8 ps; crossing bounds by capture clock
p6,dpd_lse,placed,25.3,0.0,2.4,0.100,,7665.2,47598,6.7,RTL update (9488 flops); placed netlist proved equal to the RTL
p7,dpd_lse,placed,17.7,0.0,5.2,0.099,,8367.3,51431,7.5,RTL update (10494 flops); core 169.1 x 121.0 um
p8,dpd_lse with split multipliers (trial),placed,16.9,0.0,1.6,,,,,,"stage-1 products cut into 16x6 pieces; 254 endpoints after 685 ps against 523; WNS unchanged, not adopted"
c1,dpd_lse,cts,21.6,0.0,10.0,,,,,,"old floorplan; macro clock pins joined to the nearest register leaf net; spectra macros clocked up to 90 ps after their registers; 2021 hold buffers"
c2,dpd_lse,cts,24.0,0.0,10.0,,,8797.7,53873,8.9,"old floorplan; a BUFx12f leaf buffer for each macro; design repair after hold repair; 1412 hold buffers"
r1,dpd_lse,grt,,,,,,,,,"stopped at pin access (DRT-0073): macro M4 pins half a track off with the core edge at 1.08 um"
r2,dpd_lse,placed,16.1,0.0,5.7,,,8368.8,51513,7.5,"core margin 2.16 um puts the macro pins on M4 tracks; die 173.4 x 125.3 um"
r2,dpd_lse,cts,18.9,0.0,10.0,,,8821.2,53955,8.0,"clk_core insertion 293 ps and skew 18.8 ps by the placement estimate"
r2,dpd_lse,grt,18.5,0.0,10.1,0,,8887.6,54863,10.7,"first routes overflowed 477 tracks, final routes none"
r2,dpd_lse,route,22.5,0.0,9.4,0,0,8887.6,54863,10.7,"extracted; 0 router and 0 antenna violations"
r2,dpd_lse,eco,22.5,0.0,9.9,0,0,8893.8,54941,10.7,"78 hold buffers on ends that met hold narrowly"
s1,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,,,"whole run: SIGNOFF OPEN, 26 checks pass; structure and crossings open outside the layout; figures recorded in runs/signoff.csv"
s2,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"whole run: htrans[0] still unread and not allowed"
s3,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"whole run: SIGNOFF PASS"
s4,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"make signoff from a clean clone of eb8c8ff: SIGNOFF FAIL on record alone (bench_workload_start_ns +4.2%, from the bench's new idle gap); every layout figure equal to s3; own checks 11 of 11 pass"
s5,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"whole run with --record on the layout of s4: SIGNOFF PASS; wrote runs/signoff.csv"
m1,dpd_lse,mutants,,,,,,,,,"default draw with the gate watch: 27 of 30, 20 of 20"
m2,dpd_lse,mutants,,,,,,,,,"draw of seed 7: 29 of 30, 15 of 20"
d1,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 1 on the r2 GDS: 47 windows, pass"
d2,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 2: 47 windows, pass"
d3,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 3: 47 windows, pass"
d4,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 4: 47 windows, pass; five draws reach 138 of 234 windows"
d5,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 5: 47 windows (11 new), pass"
d6,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 6: 47 windows (6 new), pass"
d7,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 7: 47 windows (8 new), pass"
d8,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 8: 47 windows (7 new), pass"
d9,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 9: 47 windows (4 new), pass"
d10,dpd_lse,drc,,,,,0,,,,"signoff --only drc --seed 10: 47 windows (2 new), pass; eleven draws reach 176 of 234 windows"
s6,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"make signoff from a clean clone of 8f267da: SIGNOFF PASS with the record compared (29 checks); final netlist proved equal to the RTL; own checks 11 of 11 pass; 45 minutes"
s7,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"release 1.0: make release from a clean clone of da36725: signoff run --release SIGNOFF PASS (29 checks, record compared), own checks 11 of 11, views built and checked (12 slacks equal to sign-off read alone), 19 damaged cases fail; 71 minutes"
e0,dpd_lse 1.0 RTL,bench,,,,,,,,,"ECO testbench, run fab_reset seed 8, on the release 1.0 RTL in the simulator: 12 errors in 1784 checks, stale reads after fabric resets at clk_core 3.5 clk_fab periods turning equal; passes on 1.1"
e1,dpd_lse_eco,signoff,28.0,0.0,9.0,,0,8898.8,,,"first whole sign-off of the ECO layout: FAIL in equiv, rtl and gatesim on u_bridge.result_error, which the ECO left on the read data's clock gate; the edit stage now moves a register that leaves a gate's bank to a free leaf"
e2,dpd_lse_eco,signoff,28.0,0.0,9.7,,0,8898.9,55004,,"release 1.1 ECO layout: signoff run --record SIGNOFF PASS (29 checks, frozen and goals included); 164 cells added, 101 removed, 0 moved, 410 nets rerouted"
s8,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"release 1.1 run, release 1.0 part: make release from a clean clone of bafa1ac rebuilt release 1.0 byte for byte; signoff run --release SIGNOFF PASS (29 checks, record compared); own checks 11 of 11"
s8,dpd_lse_eco,signoff,28.0,0.0,9.7,,0,8898.9,55004,10.7,"release 1.1: ECO on the s8 release 1.0 database; signoff run --release SIGNOFF PASS (30 checks, frozen, goals and record); own checks 8 passed, 1 listed (final-netlist proof INCONCLUSIVE); views built and checked; 108 minutes, last step stopped on a damaged-report case, run again after be09c3f"
t1,dpd_lse_1475 trial,placed,-26.9,-2159.4,4.0,,,,57310,14.2,"release 1.1 RTL at 678.17 ps, outline sized at 54% from its netlist (core 170.964 x 123.120 um); 243 failing endpoints, all in multiplier product stages"
t1,dpd_lse_1475 trial,cts,-54.3,-14866.3,2.0,,,9158.0,57938,13.4,"placement wires, propagated clocks; repair buffers taken off the sums and weights gate enables"
t1,dpd_lse_1475 trial,grt,-25.3,-607.4,6.4,0.000,,9250.3,58885,15.3,"one track of overflow on one gcell edge"
t1,dpd_lse_1475 trial,route,-10.3,-254.1,6.1,,0,9250.3,58885,15.3,"extracted; no router or antenna violation"
t1,dpd_lse_1475 trial,signoff,-4.2,-9.7,9.7,,,9261.8,59025,15.3,"signoff --only slack,clocks,electrical: 5 of 22429 SS func endpoints miss, worst u_fft.u_twiddle3.w_re[9] to re_re_high[15]; clocks and electrical pass"
t2,dpd_lse_1475 trial,placed,15.4,0.0,2.7,,,8627.2,53988,13.5,"release 1.1 RTL; scan_en given no outside budget in the flow's mode; stream pins a channel above the capture buffer"
t2,dpd_lse_1475 trial,cts,8.8,0.0,10.0,,,9060.9,56659,16.3,
t2,dpd_lse_1475 trial,grt,16.9,0.0,10.0,,,9144.8,57568,16.6,
t2,dpd_lse_1475 trial,route,19.2,0.0,5.3,,,9144.8,57568,16.6,extracted
t2,dpd_lse_1475 trial,eco,19.2,0.0,8.8,,,9152.7,57672,16.6,104 hold buffers
t2,dpd_lse_1475 trial,signoff,23.5,0.0,8.7,,,9152.7,57672,16.6,"signoff --only slack,clocks,electrical: all pass"
t3,dpd_lse_1475 trial,placed,19.9,0.0,3.0,,,9727.3,58558,5.0,"carry-save twiddle, basis, lane and sums; flops 12888; core 179.118 x 129.600 um"
t3,dpd_lse_1475 trial,grt,24.7,0.0,10.1,,,10283.9,61985,6.2,
t3,dpd_lse_1475 trial,route,27.8,0.0,9.5,,0,10283.9,61985,6.2,extracted
t3,dpd_lse_1475 trial,signoff,33.9,0.0,10.0,,,10293.4,62107,6.2,"signoff --only slack,clocks,electrical,power,ir: all pass; 80.9 mW"
t4,dpd_lse_1475 trial,route,,,,,915,9449.7,57950,7.8,"twiddle and basis only; 3219 sites put the spectra pin edge a quarter M5 pitch off release 1.0's: 915 router violations on M4, extraction refused"
t4,dpd_lse_1475 trial,placed,13.8,0.0,2.4,,,8991.6,54962,8.3,"twiddle and basis only, core 8n + 4 sites (3220)"
t4,dpd_lse_1475 trial,route,21.9,0.0,6.5,,0,9525.8,58254,16.1,extracted; no violation
g1,dpd_lse_1475,placed,9.2,0.0,2.2,,,9743.7,58527,5.6,"frozen RTL and outline: core 179.928 x 127.440 um (472 rows, 3332 sites), 53.96%; flops 12888"
g1,dpd_lse_1475,cts,18.5,0.0,10.0,,,10199.0,61139,5.3,"enable registers and NANDs beside the unit gates"
g1,dpd_lse_1475,grt,19.4,0.0,10.0,0.000,,10266.5,61862,5.2,"first routes overflowed 720 tracks on 496 gcell edges, final routes none"
g1,dpd_lse_1475,route,22.2,0.0,9.8,,0,10266.5,61862,5.2,"extracted; no router or antenna violation"
g1,dpd_lse_1475,eco,22.2,0.0,9.8,,0,10278.0,62015,5.2,"153 hold buffers on the extracted design"
g1,dpd_lse_1475,signoff,22.1,0.0,9.7,,0,10278.0,62015,5.2,"first whole run with --record: SIGNOFF PASS (28 checks); own checks 10 of 11, the floorplan check could not read its settings (fixed, then passing)"
s9,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"release 2.0 run, release 1.0 part: make release from a clean clone of c40773e rebuilt release 1.0 byte for byte; signoff run --release SIGNOFF PASS (29 checks); own checks 11 of 11"
s9,dpd_lse_eco,signoff,28.0,0.0,9.7,,0,8898.9,55004,10.7,"release 1.1 rebuilt on it; signoff run --release SIGNOFF PASS (30 checks); own checks 8 passed, 1 listed"
s9,dpd_lse_1475,signoff,22.1,0.0,9.7,,0,10278.0,62015,5.2,"release 2.0: final DEF byte for byte g1's; signoff run --release SIGNOFF PASS (29 checks, record compared); own checks 11 of 11; views built, first check failed on the SS minimum period, passed after 4e1bf1b with 19 damaged cases failing; 128 + 13 minutes"
t5,dpd_lse_1475_r21 trial,placed,13.4,0.0,1.5,,,,52637,13.2,"release 2.1 RTL (release 1.1's multipliers, ring delay lines, memory lines loading half words when needed); outline sized at 53.60% (456 rows, 3164 sites); flops 10415"
t5,dpd_lse_1475_r21 trial,cts,10.2,0.0,10.0,,,9080.6,55406,18.6,"leaves aim at 55 ps at SS; 1045 clock buffers (stock aim: 1613)"
t5,dpd_lse_1475_r21 trial,grt,14.4,0.0,10.0,,,9152.5,56344,20.9,
t5,dpd_lse_1475_r21 trial,route,24.2,0.0,8.8,,,9152.5,56344,20.9,extracted
t5,dpd_lse_1475_r21 trial,eco,24.2,0.0,9.8,,,9163.3,56484,20.8,
t5,dpd_lse_1475_r21 trial,signoff,26.7,0.0,9.7,,,,,,"signoff --only parasitics,power,slack,clocks,electrical: all pass; standard cells 25.13 mW, 75.10 mW in all"
t6,dpd_lse_1475_r21 trial,cts,15.7,0.0,10.0,,,9037.3,55967,16.6,"as t5 with BUFx4 at the head of each gated branch; 1544 clock buffers"
t6,dpd_lse_1475_r21 trial,grt,18.2,0.0,10.1,,,9113.3,56978,19.8,
t6,dpd_lse_1475_r21 trial,route,20.8,0.0,7.5,,,9113.3,56978,19.8,extracted
t6,dpd_lse_1475_r21 trial,eco,20.9,0.0,8.9,,,9123.2,57109,19.7,
t6,dpd_lse_1475_r21 trial,signoff,21.5,0.0,9.7,,,9123.2,57109,19.7,"signoff --only size,placement,parasitics,power,slack,clocks,electrical: all pass; standard cells 24.86 mW, 74.83 mW in all"
t7,dpd_lse_1475_r21 trial,cts,15.4,0.0,10.0,,,9252.4,56365,17.4,"release 2.0's tree settings; 1613 clock buffers"
t7,dpd_lse_1475_r21 trial,grt,17.5,0.0,9.9,,,9347.3,57463,18.4,
t7,dpd_lse_1475_r21 trial,route,18.8,0.0,5.3,,,9347.3,57463,18.4,extracted
t7,dpd_lse_1475_r21 trial,eco,18.8,0.0,9.1,,,9358.1,57604,18.3,
t7,dpd_lse_1475_r21 trial,signoff,22.6,0.0,9.1,,,9358.1,57604,18.3,"signoff --only size,placement,parasitics,power,slack,clocks,electrical: all pass; standard cells 25.88 mW, 75.85 mW in all"
g2,dpd_lse_1475_r21,placed,13.4,0.0,1.5,,,,52637,13.2,"frozen RTL and outline: core 170.856 x 123.120 um (456 rows, 3164 sites), 53.60%; flops 10415"
g2,dpd_lse_1475_r21,cts,15.7,0.0,10.0,,,9037.3,55967,16.6,"unit gates reached 250.5 ps before the last register"
g2,dpd_lse_1475_r21,grt,18.2,0.0,10.1,0.000,,9113.3,56978,19.8,"first routes overflowed 426 tracks on 307 gcell edges, final routes 8 tracks on 8 edges"
g2,dpd_lse_1475_r21,route,20.8,0.0,7.5,,0,9113.3,56978,19.8,"extracted; no router or antenna violation"
g2,dpd_lse_1475_r21,eco,20.9,0.0,8.9,,0,9123.2,57109,19.7,"hold repaired on the extracted design; final DEF byte for byte t6's"
g2,dpd_lse_1475_r21,signoff,21.5,0.0,9.7,,0,9123.2,57109,19.7,"first whole run with --record: SIGNOFF PASS (28 checks); standard cells 24.86 mW, 74.83 mW in all; own checks 11 of 11"
d11-d18,dpd_lse_1475_r21,drc,,,,,0,,,,"signoff --only drc --seed 1 to 8 on run g2's GDS: every draw passes; with g2's draw 175 of 234 windows reached, 32 of the 200 standard-cell windows never"
s10,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,10.7,"release 2.1 run, release 1.0 part: make release from a fresh clone of e8422bc rebuilt release 1.0 byte for byte; signoff run --release SIGNOFF PASS (29 checks); own checks 11 of 11"
s10,dpd_lse_eco,signoff,28.0,0.0,9.7,,0,8898.9,55004,10.7,"release 1.1 rebuilt byte for byte; signoff run --release SIGNOFF PASS (30 checks); own checks 8 passed, 1 listed"
s10,dpd_lse_1475,signoff,22.1,0.0,9.7,,0,10278.0,62015,5.2,"release 2.0 rebuilt byte for byte (final DEF s9's); signoff run --release SIGNOFF PASS (29 checks); own checks 11 of 11"
s10,dpd_lse_1475_r21,signoff,21.5,0.0,9.7,,0,9123.2,57109,19.7,"release 2.1: final DEF byte for byte g2's; signoff run --release SIGNOFF PASS (29 checks, goals and record compared); standard cells 24.86 mW, 74.83 mW in all; own checks 11 of 11; 87 minutes to its sign-off"
k1,dpd_lse_1475_r22,signoff,21.6,0.0,9.8,,0,9233.2,58164,,"release 2.2 first layout: 20 groups of 28 spares behind closed spare clock gates; SIGNOFF FAIL (equiv: 46 spare flops undecided; constrained: 48 scan endpoints untimed); 75.10 mW"
k2,dpd_lse_1475_r22,signoff,24.1,0.0,9.6,,0,9269.1,58209,19.4,"release 2.2 with the reviewed spare plan (24 groups, 540 cells, 75.3 um2, every kind within 34.0 um); SIGNOFF PASS (29 checks, --record); 75.41 mW; own checks pass"
m1,dpd_lse_1475_r23,signoff,24.1,0.0,9.6,,,9269.1,58209,,"release 2.3 first ECO: SIGNOFF FAIL (design: 13 bench runs, at most 12; routing 12 and DRC 3 violations on the changed nets)"
m2,dpd_lse_1475_r23,signoff,24.1,0.0,9.6,,0,9269.1,58209,,"release 2.3 with patches kept: SIGNOFF FAIL (routing: 3 violations on changed nets); fault of release 2.2's bridge caught"
m3,dpd_lse_1475_r23,signoff,24.1,0.0,9.6,,0,9269.1,58209,19.4,"release 2.3 ECO clean after the rule-check rounds: SIGNOFF PASS (30 checks, --record); 0 cells added, removed, moved or resized, 12 nets, M1 to M3 changed; 75.41 mW"
s13,dpd_lse_1475_r22,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"make release-2x from a fresh clone of 556fa52, spares with supply pins connected at once; signoff run --release SIGNOFF PASS (30 checks); 75.26 mW; own checks pass; views built and checked"
s13,dpd_lse_1475_r23,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"ECO on s13's release 2.2: signoff run --release SIGNOFF PASS (31 checks, frozen, 0 cells changed, 12 nets, fault caught); own checks 17 of 17; views built and checked"
s14,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,,"make release from a fresh clone of 07ee13a, two lanes with one sign-off at a time each; final DEF SHA-256 of s7's manifest; signoff run --release SIGNOFF PASS (29 checks); own checks 11 of 11"
s14,dpd_lse_eco,signoff,28.0,0.0,9.7,,0,8898.9,55004,,"release 1.1 on s14's release 1.0; signoff run --release SIGNOFF PASS (30 checks); own checks 8 passed, 1 listed; views built and checked"
s14,dpd_lse_1475,signoff,22.1,0.0,9.7,,0,10278.0,62015,,"release 2.0; final DEF SHA-256 of s9's manifest; signoff run --release SIGNOFF PASS (29 checks); 80.64 mW; own checks 11 of 11; views built and checked"
s14,dpd_lse_1475_r21,signoff,21.5,0.0,9.7,,0,9123.2,57109,,"release 2.1; final DEF SHA-256 of s10's manifest; signoff run --release SIGNOFF PASS (29 checks); 74.83 mW; own checks 11 of 11; views built and checked"
s14,dpd_lse_1475_r22,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"release 2.2; signoff run --release SIGNOFF PASS (30 checks, frozen against s14's 2.1); 75.26 mW; own checks pass; views built and checked"
s14,dpd_lse_1475_r23,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"ECO on s14's release 2.2: signoff run --release SIGNOFF PASS (31 checks, frozen, 0 cells changed, 12 nets, fault caught); own checks 17 of 17; views built and checked"
s15,dpd_lse,signoff,28.0,0.0,9.9,,0,8893.8,54941,,"make release from a fresh clone of 4beb1a0, two lanes with one sign-off at a time each; final DEF SHA-256 of s7's manifest; signoff run --release SIGNOFF PASS (29 checks); own checks 11 of 11"
s15,dpd_lse_eco,signoff,28.0,0.0,9.7,,0,8898.9,55004,,"release 1.1; final DEF SHA-256 equal to s14's; signoff run --release SIGNOFF PASS (30 checks); own checks 8 passed, 1 listed; views built and checked"
s15,dpd_lse_1475,signoff,22.1,0.0,9.7,,0,10278.0,62015,,"release 2.0; final DEF SHA-256 of s9's manifest; signoff run --release SIGNOFF PASS (29 checks); 80.64 mW; own checks 11 of 11; views built and checked"
s15,dpd_lse_1475_r21,signoff,21.5,0.0,9.7,,0,9123.2,57109,,"release 2.1; final DEF SHA-256 of s10's manifest; signoff run --release SIGNOFF PASS (29 checks); 74.83 mW; own checks 11 of 11; views built and checked"
s15,dpd_lse_1475_r22,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"release 2.2; final DEF SHA-256 of s14's manifest; signoff run --release SIGNOFF PASS (30 checks); 75.26 mW; own checks pass; views built and checked"
s15,dpd_lse_1475_r24,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"ECO on s15's release 2.2: signoff run --release SIGNOFF PASS (31 checks, frozen, 0 cells changed, 35 nets, release 2.3's bridge caught as a fault); 75.23 mW; own checks 17 of 17; views built and checked"
n1,dpd_lse_1475_r25 ECO,route,-20.2,-20.2,9.6,,0,9253.5,58175,,"release 2.5's first mapping on release 2.2's final database: 9 spare flops and 23 gates of groups 14 to 17, 21 and 9, 43 nets; setup misses on reset_shown -> ask (a spare flop's QN with 26.8 fF and 302 ps slew over five groups)"
n2,dpd_lse_1475_r25 ECO,route,21.8,0.0,9.6,,0,9253.5,58175,,"two spare buffers of group 15 drive reset_shown and one_change; 45 nets; router check clean in round 1; netlist EQUIVALENT to the RTL; spares left within 34.0 um"
n3,dpd_lse_1475_r25,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"work tree: signoff run --release: 30 checks pass (frozen, 0 cells changed, 45 nets, release 2.4's bridge caught as a fault), record fails (no row yet); own checks 18 of 18; 75.25 mW"
n4,dpd_lse_1475_r25,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"work tree: signoff run --record: SIGNOFF PASS (30 checks), 20 figures written to runs/signoff.csv"
d41,dpd_lse_1475_r25,drc,,,,,0,,,,"signoff run --only drc --seed 1 on make r25-layout's final layout (work tree, final DEF SHA-256 f7c92d1c...): 47 windows, pass"
d42,dpd_lse_1475_r25,drc,,,,,0,,,,"signoff run --only drc --seed 2: 47 windows, pass"
d43,dpd_lse_1475_r25,drc,,,,,0,,,,"signoff run --only drc --seed 3: 47 windows, pass"
d44,dpd_lse_1475_r25,drc,,,,,0,,,,"signoff run --only drc --seed 4: 47 windows, pass"
d45,dpd_lse_1475_r25,drc,,,,,0,,,,"signoff run --only drc --seed 5: 47 windows, pass; with the sign-off draw 156 of 234 windows, 24 of the fix's 28"
s16,dpd_lse_1475_r22,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"make release-25 from a fresh clone of f784590: release 2.2; final DEF SHA-256 of s14's manifest; signoff run --release SIGNOFF PASS (30 checks); 75.26 mW; own checks pass; views built and checked"
s16,dpd_lse_1475_r25,signoff,26.8,0.0,9.6,,0,9253.5,58175,,"ECO on s16's release 2.2: signoff run --release SIGNOFF PASS (31 checks, frozen, 0 cells changed, 45 nets, release 2.4's bridge caught as a fault); 75.25 mW; own checks 18 of 18; views built and checked after c5e2a27 (the views' power run stopped the release run at c5e2a27's parent)"
x1,dpd_lse_1475_r24,reset-x-netlist,,,,,,,,,"make r24-reset-x-netlist at 499a369 on release 2.4's final netlist rebuilt by make r24-layout: both resets low from time 0, core first and fabric first: RESET-X PASS, every read OKAY with its reset value"
x2,dpd_lse_1475_r25,reset-x-netlist,,,,,,,,,"make r25-reset-x-netlist at 499a369 on release 2.5's final netlist rebuilt by make r25-layout: RESET-X FAIL in both orders, 36 unknown or wrong values, every core-window read times out with hresp and hrdata unknown (listed miss)"
