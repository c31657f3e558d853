name,figure,value
dmp_part,bench_mre_per_s,113.9
dmp_part,cell_area_um2,5096.22
dmp_part,core_area_um2,7703.84
dmp_part,die_area_um2,8098.55
dmp_part,excepted_endpoints,374
dmp_part,exceptions,14
dmp_part,hold_slack_ns,0.003718
dmp_part,max_delays_ns,0.889
dmp_part,period_ns,0.889
dmp_part,power_mw,6.00912
dmp_part,setup_slack_ns,0.004422
dmp_part,synth_cells,25047
dmp_part,timed_endpoints,33018
dmp_part,wire_length_um,139209
dmp_part_1250,bench_mre_per_s,113.91
dmp_part_1250,cell_area_um2,5154.32
dmp_part_1250,core_area_um2,7703.84
dmp_part_1250,die_area_um2,8098.55
dmp_part_1250,excepted_endpoints,382
dmp_part_1250,exceptions,16
dmp_part_1250,hold_slack_ns,0.003315
dmp_part_1250,max_delays_ns,5.8
dmp_part_1250,period_ns,0.8
dmp_part_1250,power_mw,6.42111
dmp_part_1250,setup_slack_ns,0.018074
dmp_part_1250,synth_cells,25047
dmp_part_1250,timed_endpoints,33018
dmp_part_1250,wire_length_um,137343
dmp_part_c60,bench_mre_per_s,56.96
dmp_part_c60,cell_area_um2,4463.26
dmp_part_c60,core_area_um2,6510.14
dmp_part_c60,die_area_um2,6873.13
dmp_part_c60,excepted_endpoints,374
dmp_part_c60,exceptions,14
dmp_part_c60,hold_slack_ns,0.002391
dmp_part_c60,max_delays_ns,0.889
dmp_part_c60,period_ns,0.889
dmp_part_c60,power_mw,3.86466
dmp_part_c60,setup_slack_ns,0.000424
dmp_part_c60,synth_cells,20929
dmp_part_c60,timed_endpoints,29882
dmp_part_c60,wire_length_um,122220
dmp_part_lp,bench_mre_per_s,113.9
dmp_part_lp,cell_area_um2,5096.22
dmp_part_lp,core_area_um2,7703.84
dmp_part_lp,die_area_um2,8098.55
dmp_part_lp,excepted_endpoints,374
dmp_part_lp,exceptions,14
dmp_part_lp,hold_slack_ns,0.003718
dmp_part_lp,max_delays_ns,0.889
dmp_part_lp,period_ns,0.889
dmp_part_lp,power_mw,6.00912
dmp_part_lp,setup_slack_ns,0.004422
dmp_part_lp,synth_cells,25047
dmp_part_lp,timed_endpoints,33018
dmp_part_lp,wire_length_um,139209
dmp_top,bench_mre_per_s,113.9
dmp_top,cell_area_um2,5983.91
dmp_top,core_area_um2,133502
dmp_top,die_area_um2,135182
dmp_top,excepted_endpoints,444
dmp_top,exceptions,19
dmp_top,hold_slack_ns,0.001866
dmp_top,max_delays_ns,5.889
dmp_top,period_ns,0.889
dmp_top,power_mw,100.004
dmp_top,setup_slack_ns,0.029925
dmp_top,synth_cells,29350
dmp_top,timed_endpoints,35752
dmp_top,wire_length_um,425677
dmp_top_1250,bench_mre_per_s,113.91
dmp_top_1250,cell_area_um2,6201.27
dmp_top_1250,core_area_um2,133502
dmp_top_1250,die_area_um2,135182
dmp_top_1250,excepted_endpoints,456
dmp_top_1250,exceptions,20
dmp_top_1250,hold_slack_ns,0.003197
dmp_top_1250,max_delays_ns,6.4
dmp_top_1250,period_ns,0.8
dmp_top_1250,power_mw,107.933
dmp_top_1250,setup_slack_ns,0.022177
dmp_top_1250,synth_cells,29350
dmp_top_1250,timed_endpoints,35752
dmp_top_1250,wire_length_um,433227
dmp_top_c60,bench_mre_per_s,56.96
dmp_top_c60,cell_area_um2,6035.04
dmp_top_c60,core_area_um2,115098
dmp_top_c60,die_area_um2,116659
dmp_top_c60,excepted_endpoints,444
dmp_top_c60,exceptions,19
dmp_top_c60,hold_slack_ns,0.001396
dmp_top_c60,max_delays_ns,5.889
dmp_top_c60,period_ns,0.889
dmp_top_c60,power_mw,90.7281
dmp_top_c60,setup_slack_ns,0.040843
dmp_top_c60,synth_cells,29320
dmp_top_c60,timed_endpoints,35752
dmp_top_c60,wire_length_um,406168
dmp_top_lp,bench_mre_per_s,113.9
dmp_top_lp,cell_area_um2,5942.92
dmp_top_lp,core_area_um2,133502
dmp_top_lp,die_area_um2,135182
dmp_top_lp,excepted_endpoints,444
dmp_top_lp,exceptions,19
dmp_top_lp,hold_slack_ns,0.001842
dmp_top_lp,max_delays_ns,5.889
dmp_top_lp,period_ns,0.889
dmp_top_lp,power_mw,54.3236
dmp_top_lp,setup_slack_ns,0.029431
dmp_top_lp,synth_cells,29036
dmp_top_lp,timed_endpoints,35798
dmp_top_lp,wire_length_um,424965
