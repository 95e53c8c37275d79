name,figure,value
wrp_lane,bench_far_lane_rate_pct,100
wrp_lane,bench_worst_line_cycles,2863
wrp_lane,cell_area_um2,237630
wrp_lane,core_area_um2,579200
wrp_lane,die_area_um2,600893
wrp_lane,excepted_endpoints,454
wrp_lane,exceptions,4
wrp_lane,hold_slack_ns,0.063562
wrp_lane,max_delays_ns,7.81
wrp_lane,period_ns,7.81
wrp_lane,power_mw,9.76615
wrp_lane,setup_slack_ns,0.561931
wrp_lane,synth_cells,13123
wrp_lane,timed_endpoints,8366
wrp_lane,wire_length_um,552869
wrp_top,bench_far_lane_rate_pct,100
wrp_top,bench_worst_line_cycles,2863
wrp_top,cell_area_um2,480355
wrp_top,core_area_um2,6.93233e+06
wrp_top,die_area_um2,6.97728e+06
wrp_top,excepted_endpoints,1390
wrp_top,exceptions,14
wrp_top,hold_slack_ns,0.055219
wrp_top,max_delays_ns,7.81
wrp_top,period_ns,7.81
wrp_top,power_mw,59.6208
wrp_top,setup_slack_ns,0.285143
wrp_top,synth_cells,18788
wrp_top,timed_endpoints,18695
wrp_top,wire_length_um,4.30201e+06
