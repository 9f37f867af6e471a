name,figure,value
dpd_lse,bench_block_cycles,4553
dpd_lse,bench_cycles,36414
dpd_lse,bench_done_cycles,4545
dpd_lse,bench_idle_end_ns,46332
dpd_lse,bench_idle_start_ns,41449
dpd_lse,bench_workload_end_ns,39503
dpd_lse,bench_workload_start_ns,9846
dpd_lse,cell_area_um2,8893.83
dpd_lse,core_area_um2,20457.7
dpd_lse,die_area_um2,21729.6
dpd_lse,excepted_endpoints,324
dpd_lse,exceptions,10
dpd_lse,hold_slack_ns,0.009916
dpd_lse,max_delays_ns,0.8138
dpd_lse,period_ns,0.8138
dpd_lse,power_mw,67.9949
dpd_lse,setup_slack_ns,0.028019
dpd_lse,synth_cells,49024
dpd_lse,timed_endpoints,44892
dpd_lse,wire_length_um,250430
dpd_lse_1475,bench_block_cycles,4556
dpd_lse_1475,bench_cycles,36439
dpd_lse_1475,bench_done_cycles,4548
dpd_lse_1475,bench_idle_end_ns,39658
dpd_lse_1475,bench_idle_start_ns,35589
dpd_lse_1475,bench_workload_end_ns,33675
dpd_lse_1475,bench_workload_start_ns,8943
dpd_lse_1475,cell_area_um2,10278
dpd_lse_1475,core_area_um2,22930
dpd_lse_1475,die_area_um2,24276.5
dpd_lse_1475,excepted_endpoints,332
dpd_lse_1475,exceptions,10
dpd_lse_1475,hold_slack_ns,0.009697
dpd_lse_1475,max_delays_ns,0.67817
dpd_lse_1475,period_ns,0.67817
dpd_lse_1475,power_mw,80.6387
dpd_lse_1475,setup_slack_ns,0.022061
dpd_lse_1475,synth_cells,55827
dpd_lse_1475,timed_endpoints,54260
dpd_lse_1475,wire_length_um,276513
dpd_lse_1475_r21,bench_block_cycles,4552
dpd_lse_1475_r21,bench_cycles,36409
dpd_lse_1475_r21,bench_done_cycles,4544
dpd_lse_1475_r21,bench_idle_end_ns,39635
dpd_lse_1475_r21,bench_idle_start_ns,35566
dpd_lse_1475_r21,bench_workload_end_ns,33653
dpd_lse_1475_r21,bench_workload_start_ns,8941
dpd_lse_1475_r21,cell_area_um2,9123.19
dpd_lse_1475_r21,core_area_um2,21035.8
dpd_lse_1475_r21,die_area_um2,22324.4
dpd_lse_1475_r21,excepted_endpoints,332
dpd_lse_1475_r21,exceptions,10
dpd_lse_1475_r21,hold_slack_ns,0.009743
dpd_lse_1475_r21,max_delays_ns,0.67817
dpd_lse_1475_r21,period_ns,0.67817
dpd_lse_1475_r21,power_mw,74.8282
dpd_lse_1475_r21,setup_slack_ns,0.021544
dpd_lse_1475_r21,synth_cells,50159
dpd_lse_1475_r21,timed_endpoints,45168
dpd_lse_1475_r21,wire_length_um,275628
dpd_lse_1475_r22,bench_block_cycles,4552
dpd_lse_1475_r22,bench_cycles,36409
dpd_lse_1475_r22,bench_done_cycles,4544
dpd_lse_1475_r22,bench_idle_end_ns,39635
dpd_lse_1475_r22,bench_idle_start_ns,35566
dpd_lse_1475_r22,bench_workload_end_ns,33653
dpd_lse_1475_r22,bench_workload_start_ns,8941
dpd_lse_1475_r22,cell_area_um2,9269.06
dpd_lse_1475_r22,core_area_um2,21035.8
dpd_lse_1475_r22,die_area_um2,22324.4
dpd_lse_1475_r22,excepted_endpoints,332
dpd_lse_1475_r22,exceptions,10
dpd_lse_1475_r22,hold_slack_ns,0.009615
dpd_lse_1475_r22,max_delays_ns,0.67817
dpd_lse_1475_r22,period_ns,0.67817
dpd_lse_1475_r22,power_mw,75.4061
dpd_lse_1475_r22,setup_slack_ns,0.024119
dpd_lse_1475_r22,synth_cells,50159
dpd_lse_1475_r22,timed_endpoints,45328
dpd_lse_1475_r22,wire_length_um,276663
dpd_lse_1475_r23,bench_block_cycles,4552
dpd_lse_1475_r23,bench_cycles,36409
dpd_lse_1475_r23,bench_done_cycles,4544
dpd_lse_1475_r23,bench_idle_end_ns,39635
dpd_lse_1475_r23,bench_idle_start_ns,35566
dpd_lse_1475_r23,bench_workload_end_ns,33653
dpd_lse_1475_r23,bench_workload_start_ns,8941
dpd_lse_1475_r23,cell_area_um2,9269.06
dpd_lse_1475_r23,core_area_um2,21035.8
dpd_lse_1475_r23,die_area_um2,22324.4
dpd_lse_1475_r23,excepted_endpoints,336
dpd_lse_1475_r23,exceptions,10
dpd_lse_1475_r23,hold_slack_ns,0.009615
dpd_lse_1475_r23,max_delays_ns,0.67817
dpd_lse_1475_r23,period_ns,0.67817
dpd_lse_1475_r23,power_mw,75.4063
dpd_lse_1475_r23,setup_slack_ns,0.024119
dpd_lse_1475_r23,synth_cells,50111
dpd_lse_1475_r23,timed_endpoints,45334
dpd_lse_1475_r23,wire_length_um,276775
dpd_lse_1475_r24,bench_block_cycles,4552
dpd_lse_1475_r24,bench_cycles,36409
dpd_lse_1475_r24,bench_done_cycles,4544
dpd_lse_1475_r24,bench_idle_end_ns,39658
dpd_lse_1475_r24,bench_idle_start_ns,35589
dpd_lse_1475_r24,bench_workload_end_ns,33675
dpd_lse_1475_r24,bench_workload_start_ns,8963
dpd_lse_1475_r24,cell_area_um2,9253.55
dpd_lse_1475_r24,core_area_um2,21035.8
dpd_lse_1475_r24,die_area_um2,22324.4
dpd_lse_1475_r24,excepted_endpoints,340
dpd_lse_1475_r24,exceptions,10
dpd_lse_1475_r24,hold_slack_ns,0.009586
dpd_lse_1475_r24,max_delays_ns,0.67817
dpd_lse_1475_r24,period_ns,0.67817
dpd_lse_1475_r24,power_mw,75.2293
dpd_lse_1475_r24,setup_slack_ns,0.026839
dpd_lse_1475_r24,synth_cells,50150
dpd_lse_1475_r24,timed_endpoints,45344
dpd_lse_1475_r24,wire_length_um,277384
dpd_lse_1475_r25,bench_block_cycles,4552
dpd_lse_1475_r25,bench_cycles,36409
dpd_lse_1475_r25,bench_done_cycles,4544
dpd_lse_1475_r25,bench_idle_end_ns,39643
dpd_lse_1475_r25,bench_idle_start_ns,35574
dpd_lse_1475_r25,bench_workload_end_ns,33660
dpd_lse_1475_r25,bench_workload_start_ns,8948
dpd_lse_1475_r25,cell_area_um2,9253.55
dpd_lse_1475_r25,core_area_um2,21035.8
dpd_lse_1475_r25,die_area_um2,22324.4
dpd_lse_1475_r25,excepted_endpoints,340
dpd_lse_1475_r25,exceptions,10
dpd_lse_1475_r25,hold_slack_ns,0.009586
dpd_lse_1475_r25,max_delays_ns,0.67817
dpd_lse_1475_r25,period_ns,0.67817
dpd_lse_1475_r25,power_mw,75.2519
dpd_lse_1475_r25,setup_slack_ns,0.026825
dpd_lse_1475_r25,synth_cells,50450
dpd_lse_1475_r25,timed_endpoints,45346
dpd_lse_1475_r25,wire_length_um,278042
dpd_lse_eco,bench_block_cycles,4553
dpd_lse_eco,bench_cycles,36414
dpd_lse_eco,bench_done_cycles,4545
dpd_lse_eco,bench_idle_end_ns,46332
dpd_lse_eco,bench_idle_start_ns,41449
dpd_lse_eco,bench_workload_end_ns,39503
dpd_lse_eco,bench_workload_start_ns,9846
dpd_lse_eco,cell_area_um2,8898.87
dpd_lse_eco,core_area_um2,20457.7
dpd_lse_eco,die_area_um2,21729.6
dpd_lse_eco,excepted_endpoints,332
dpd_lse_eco,exceptions,10
dpd_lse_eco,hold_slack_ns,0.009738
dpd_lse_eco,max_delays_ns,0.8138
dpd_lse_eco,period_ns,0.8138
dpd_lse_eco,power_mw,68.006
dpd_lse_eco,setup_slack_ns,0.028013
dpd_lse_eco,synth_cells,50508
dpd_lse_eco,timed_endpoints,44912
dpd_lse_eco,wire_length_um,251046
