name,figure,value
wrp_lane,bench_far_lane_rate_pct,100
wrp_lane,bench_max_gather_wait,10
wrp_lane,bench_worst_lane_rate_pct,50
wrp_lane,bench_worst_line_cycles,2863
wrp_lane,cell_area_um2,254412
wrp_lane,core_area_um2,610923
wrp_lane,die_area_um2,633516
wrp_lane,excepted_endpoints,474
wrp_lane,exceptions,4
wrp_lane,hold_slack_ns,0.078378
wrp_lane,max_delays_ns,7.81
wrp_lane,period_ns,7.81
wrp_lane,power_mw,10.552
wrp_lane,setup_slack_ns,0.327081
wrp_lane,synth_cells,13809
wrp_lane,timed_endpoints,9156
wrp_lane,wire_length_um,595237
wrp_top,bench_far_lane_rate_pct,100
wrp_top,bench_max_gather_wait,10
wrp_top,bench_worst_lane_rate_pct,50
wrp_top,bench_worst_line_cycles,2863
wrp_top,cell_area_um2,594445
wrp_top,core_area_um2,6.94273e+06
wrp_top,die_area_um2,6.98771e+06
wrp_top,excepted_endpoints,2186
wrp_top,exceptions,14
wrp_top,hold_slack_ns,0.042995
wrp_top,max_delays_ns,7.81
wrp_top,period_ns,7.81
wrp_top,power_mw,67.8
wrp_top,setup_slack_ns,0.070616
wrp_top,synth_cells,21935
wrp_top,timed_endpoints,23710
wrp_top,wire_length_um,4.99132e+06
wrp_top_eco,bench_far_lane_rate_pct,93
wrp_top_eco,bench_max_gather_wait,6
wrp_top_eco,bench_worst_lane_rate_pct,79
wrp_top_eco,bench_worst_line_cycles,3029
wrp_top_eco,cell_area_um2,605903
wrp_top_eco,core_area_um2,6.94273e+06
wrp_top_eco,die_area_um2,6.98771e+06
wrp_top_eco,excepted_endpoints,2186
wrp_top_eco,exceptions,14
wrp_top_eco,hold_slack_ns,0.043634
wrp_top_eco,max_delays_ns,7.81
wrp_top_eco,period_ns,7.81
wrp_top_eco,power_mw,67.8893
wrp_top_eco,setup_slack_ns,-0.063942
wrp_top_eco,synth_cells,22444
wrp_top_eco,timed_endpoints,23730
wrp_top_eco,wire_length_um,5.12948e+06
