name,figure,value
wrp_lane,bench_far_lane_rate_pct,100
wrp_lane,bench_max_gather_wait,10
wrp_lane,bench_worst_lane_rate_pct,50
wrp_lane,bench_worst_line_cycles,2863
wrp_lane,cell_area_um2,237608
wrp_lane,core_area_um2,579200
wrp_lane,die_area_um2,600893
wrp_lane,excepted_endpoints,458
wrp_lane,exceptions,4
wrp_lane,hold_slack_ns,0.063015
wrp_lane,max_delays_ns,7.81
wrp_lane,period_ns,7.81
wrp_lane,power_mw,9.86645
wrp_lane,setup_slack_ns,0.550123
wrp_lane,synth_cells,13155
wrp_lane,timed_endpoints,8352
wrp_lane,wire_length_um,565556
wrp_top,bench_far_lane_rate_pct,100
wrp_top,bench_max_gather_wait,10
wrp_top,bench_worst_lane_rate_pct,50
wrp_top,bench_worst_line_cycles,2863
wrp_top,cell_area_um2,590936
wrp_top,core_area_um2,6.94273e+06
wrp_top,die_area_um2,6.98771e+06
wrp_top,excepted_endpoints,2178
wrp_top,exceptions,14
wrp_top,hold_slack_ns,0.062507
wrp_top,max_delays_ns,7.81
wrp_top,period_ns,7.81
wrp_top,power_mw,64.7634
wrp_top,setup_slack_ns,0.115623
wrp_top,synth_cells,21908
wrp_top,timed_endpoints,23706
wrp_top,wire_length_um,4.95986e+06
wrp_top_eco,bench_far_lane_rate_pct,93
wrp_top_eco,bench_max_gather_wait,6
wrp_top_eco,bench_worst_lane_rate_pct,79
wrp_top_eco,bench_worst_line_cycles,3029
wrp_top_eco,cell_area_um2,602254
wrp_top_eco,core_area_um2,6.94273e+06
wrp_top_eco,die_area_um2,6.98771e+06
wrp_top_eco,excepted_endpoints,2178
wrp_top_eco,exceptions,14
wrp_top_eco,hold_slack_ns,0.058564
wrp_top_eco,max_delays_ns,7.81
wrp_top_eco,period_ns,7.81
wrp_top_eco,power_mw,64.7794
wrp_top_eco,setup_slack_ns,-0.094131
wrp_top_eco,synth_cells,22536
wrp_top_eco,timed_endpoints,23726
wrp_top_eco,wire_length_um,5.09053e+06
