# Lane routing: global route and repair, antennas, fill, detailed route
source [file join [file dirname [info script]] setup.tcl]

open_stage clock
set stage_dir [file join $build_dir route]
file mkdir $stage_dir

# Global route
# It stops on any overflow, so detailed routing never starts on a crowded die.
set_route_adjustments
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [slack_figures] setup tns hold
puts [format "route: global routes give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
if {$setup < -0.39} {
  error "route: setup misses by [format %.3f [expr {-$setup}]] ns, too far for detailed routing"
}

# Antennas
repair_antennas $antenna_diode -ratio_margin 20
detailed_placement
check_placement

# Fill
# Filler cells go in before detailed routing; placed after it they break spacing.
filler_placement $fill_cells
global_connect

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt \
  {*}[tool_options detailed_route]
check_antennas

save_stage route
