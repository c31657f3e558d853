name,figure,value
dmp_part,bench_mre_per_s,114.08
dmp_part,cell_area_um2,5448.11
dmp_part,core_area_um2,7703.84
dmp_part,die_area_um2,8098.55
dmp_part,excepted_endpoints,374
dmp_part,exceptions,14
dmp_part,hold_slack_ns,0.00268
dmp_part,max_delays_ns,0.889
dmp_part,period_ns,0.889
dmp_part,power_mw,8.23498
dmp_part,setup_slack_ns,0.005917
dmp_part,synth_cells,25574
dmp_part,timed_endpoints,32846
dmp_part,wire_length_um,143835
dmp_part_1250,bench_mre_per_s,114.08
dmp_part_1250,cell_area_um2,5479.76
dmp_part_1250,core_area_um2,7703.84
dmp_part_1250,die_area_um2,8098.55
dmp_part_1250,excepted_endpoints,382
dmp_part_1250,exceptions,16
dmp_part_1250,hold_slack_ns,0.003817
dmp_part_1250,max_delays_ns,5.8
dmp_part_1250,period_ns,0.8
dmp_part_1250,power_mw,8.53035
dmp_part_1250,setup_slack_ns,0.019993
dmp_part_1250,synth_cells,25574
dmp_part_1250,timed_endpoints,32846
dmp_part_1250,wire_length_um,144292
dmp_part_c60,bench_mre_per_s,57.03
dmp_part_c60,cell_area_um2,4739.7
dmp_part_c60,core_area_um2,6510.14
dmp_part_c60,die_area_um2,6873.13
dmp_part_c60,excepted_endpoints,374
dmp_part_c60,exceptions,14
dmp_part_c60,hold_slack_ns,0.000405
dmp_part_c60,max_delays_ns,0.889
dmp_part_c60,period_ns,0.889
dmp_part_c60,power_mw,5.74706
dmp_part_c60,setup_slack_ns,0.005861
dmp_part_c60,synth_cells,21905
dmp_part_c60,timed_endpoints,29712
dmp_part_c60,wire_length_um,122373
dmp_part_lp,bench_mre_per_s,114.08
dmp_part_lp,cell_area_um2,5448.11
dmp_part_lp,core_area_um2,7703.84
dmp_part_lp,die_area_um2,8098.55
dmp_part_lp,excepted_endpoints,374
dmp_part_lp,exceptions,14
dmp_part_lp,hold_slack_ns,0.00268
dmp_part_lp,max_delays_ns,0.889
dmp_part_lp,period_ns,0.889
dmp_part_lp,power_mw,8.23498
dmp_part_lp,setup_slack_ns,0.005917
dmp_part_lp,synth_cells,25574
dmp_part_lp,timed_endpoints,32846
dmp_part_lp,wire_length_um,143835
dmp_top,bench_mre_per_s,114.08
dmp_top,cell_area_um2,5937.22
dmp_top,core_area_um2,133502
dmp_top,die_area_um2,135182
dmp_top,excepted_endpoints,444
dmp_top,exceptions,19
dmp_top,hold_slack_ns,0.002917
dmp_top,max_delays_ns,5.889
dmp_top,period_ns,0.889
dmp_top,power_mw,109.239
dmp_top,setup_slack_ns,0.034379
dmp_top,synth_cells,28887
dmp_top,timed_endpoints,35752
dmp_top,wire_length_um,421687
dmp_top_1250,bench_mre_per_s,114.08
dmp_top_1250,cell_area_um2,6023.83
dmp_top_1250,core_area_um2,133502
dmp_top_1250,die_area_um2,135182
dmp_top_1250,excepted_endpoints,440
dmp_top_1250,exceptions,20
dmp_top_1250,hold_slack_ns,0.005593
dmp_top_1250,max_delays_ns,6.4
dmp_top_1250,period_ns,0.8
dmp_top_1250,power_mw,116.613
dmp_top_1250,setup_slack_ns,0.031457
dmp_top_1250,synth_cells,28647
dmp_top_1250,timed_endpoints,35752
dmp_top_1250,wire_length_um,422328
dmp_top_c60,bench_mre_per_s,57.03
dmp_top_c60,cell_area_um2,6037.99
dmp_top_c60,core_area_um2,115098
dmp_top_c60,die_area_um2,116659
dmp_top_c60,excepted_endpoints,444
dmp_top_c60,exceptions,19
dmp_top_c60,hold_slack_ns,0.002244
dmp_top_c60,max_delays_ns,5.889
dmp_top_c60,period_ns,0.889
dmp_top_c60,power_mw,97.742
dmp_top_c60,setup_slack_ns,0.029171
dmp_top_c60,synth_cells,29399
dmp_top_c60,timed_endpoints,35752
dmp_top_c60,wire_length_um,400690
dmp_top_lp,bench_mre_per_s,114.08
dmp_top_lp,cell_area_um2,5964.58
dmp_top_lp,core_area_um2,133502
dmp_top_lp,die_area_um2,135182
dmp_top_lp,excepted_endpoints,444
dmp_top_lp,exceptions,19
dmp_top_lp,hold_slack_ns,0.003384
dmp_top_lp,max_delays_ns,5.889
dmp_top_lp,period_ns,0.889
dmp_top_lp,power_mw,63.2115
dmp_top_lp,setup_slack_ns,0.034161
dmp_top_lp,synth_cells,29608
dmp_top_lp,timed_endpoints,35798
dmp_top_lp,wire_length_um,422231
