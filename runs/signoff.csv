name,figure,value
wrp_lane,bench_far_lane_rate_pct,100
wrp_lane,bench_max_gather_wait,10
wrp_lane,bench_worst_lane_rate_pct,50
wrp_lane,bench_worst_line_cycles,2863
wrp_lane,cell_area_um2,238436
wrp_lane,core_area_um2,579200
wrp_lane,die_area_um2,600893
wrp_lane,excepted_endpoints,458
wrp_lane,exceptions,4
wrp_lane,hold_slack_ns,0.061675
wrp_lane,max_delays_ns,7.81
wrp_lane,period_ns,7.81
wrp_lane,power_mw,9.87958
wrp_lane,setup_slack_ns,0.437238
wrp_lane,synth_cells,13209
wrp_lane,timed_endpoints,8380
wrp_lane,wire_length_um,557732
wrp_top,bench_far_lane_rate_pct,100
wrp_top,bench_max_gather_wait,10
wrp_top,bench_worst_lane_rate_pct,50
wrp_top,bench_worst_line_cycles,2863
wrp_top,cell_area_um2,587036
wrp_top,core_area_um2,6.93579e+06
wrp_top,die_area_um2,6.98076e+06
wrp_top,excepted_endpoints,2140
wrp_top,exceptions,14
wrp_top,hold_slack_ns,0.047148
wrp_top,max_delays_ns,7.81
wrp_top,period_ns,7.81
wrp_top,power_mw,64.818
wrp_top,setup_slack_ns,0.23019
wrp_top,synth_cells,21825
wrp_top,timed_endpoints,23558
wrp_top,wire_length_um,5.04477e+06
wrp_top_eco,bench_far_lane_rate_pct,1e+06
wrp_top_eco,bench_max_gather_wait,0
wrp_top_eco,bench_worst_lane_rate_pct,1e+06
wrp_top_eco,bench_worst_line_cycles,0
wrp_top_eco,cell_area_um2,599677
wrp_top_eco,core_area_um2,6.93579e+06
wrp_top_eco,die_area_um2,6.98076e+06
wrp_top_eco,excepted_endpoints,2140
wrp_top_eco,exceptions,14
wrp_top_eco,hold_slack_ns,0.055944
wrp_top_eco,max_delays_ns,7.81
wrp_top_eco,period_ns,7.81
wrp_top_eco,power_mw,64.9343
wrp_top_eco,setup_slack_ns,-0.114077
wrp_top_eco,synth_cells,22237
wrp_top_eco,timed_endpoints,23578
wrp_top_eco,wire_length_um,5.2092e+06
