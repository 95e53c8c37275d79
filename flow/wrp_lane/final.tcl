# Lane sign-off views of the routed layout: DEF, netlist, parasitics and reports
source [file join [file dirname [info script]] setup.tcl]

open_stage route
set stage_dir [file join $build_dir final]
write_stage final

# Checks
check_placement
check_antennas
run_tool_hook final_checks

# Parasitics
restore_cut_resistance
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

# Netlist for the top and for gate simulation, without filler cells
write_verilog -remove_cells $fill_cells $stage_dir/$design.v
write_sdc $stage_dir/$design.sdc

report_stage final
report_clock_latency > $stage_dir/latency.rpt
report_clock_skew >> $stage_dir/latency.rpt

# Static IR drop at the slow corner, with the libraries' default activity, fed along the
# TopMetal1 pins as the top will feed them
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $stage_dir/$net.voltage.csv
}
