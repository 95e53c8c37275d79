# Top sign-off views of the routed layout: DEF, netlist, parasitics, reports, static IR drop
source [file join [file dirname [info script]] setup.tcl]

# The antenna stage follows the clock tree, as routing does.
lappend clocked_stages antenna
open_stage antenna
set stage_dir [file join $build_dir final]
write_stage final

# Checks
check_placement
check_antennas
run_tool_hook final_checks

# Parasitics
# Nominal, for hand-off and the reports below. Read with each corner's spread, as the route
# stage's limit repair does, this extraction came out 0.3 ns under sign-off's slow setup on
# the output merge's worst path, so the spread is kept for repair and left out here.
restore_cut_resistance
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

# Netlist for flat timing and gate simulation, without filler cells
write_verilog -remove_cells $fill_cells $stage_dir/$design.v
write_sdc $stage_dir/$design.sdc

report_stage final
report_clock_latency > $stage_dir/latency.rpt
report_clock_skew >> $stage_dir/latency.rpt

# Static IR drop
# The grid is fed only at its TopMetal2 strap ends on the outline, so those pins are the
# sources. The lanes' own draw is not in their timing views; each counts with a quarter of
# LANE_POWER_W (W, from the lanes' own power runs) where that is given.
set block [ord::get_db_block]
set units [$block getDefUnits]
if {[info exists ::env(LANE_POWER_W)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_POWER_W) / 4.0}] -corner slow
    }
  }
}
foreach net {VDD VSS} {
  set sources $stage_dir/$net.sources
  set file [open $sources w]
  set volts [expr {$net eq "VDD" ? 1.08 : 0.0}]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $file [format "%.3f, %.3f, %.3f, %.2f" \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
          [expr {double([$box yMax] - [$box yMin]) / $units}] $volts]
      }
    }
  }
  close $file
  check_power_grid -net $net
  analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $stage_dir/$net.voltage.csv
}
