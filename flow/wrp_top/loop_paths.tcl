# Worst setup paths of the top's arbitration loop at the slow corner
source [file join [file dirname [info script]] setup.tcl]

# The loop runs from a gather port's head registers through the bank arbiters and the merged
# grants back to the registers and clock gate enables of the ports. The paths into the bank
# SRAMs' read addresses close the same cycle and are listed beside it. Timing is the flow's
# own: the constraints with their uncertainty and derates, the slow corner, and the stage's
# parasitics (placement estimate before routing, extraction with the slow spread after it).
set stage [setting LOOP_STAGE clock]
set count [setting LOOP_PATHS 10]
open_stage $stage {slow}
switch $stage {
  floorplan - pdn - place - clock {
    estimate_parasitics -placement
  }
  route {
    read_corner_parasitics [file join $build_dir route routed.spef]
  }
  final {
    read_corner_parasitics [stage_file final spef]
  }
  default {
    error "loop_paths: no parasitics for stage $stage"
  }
}

set heads [get_pins u_bank_field.g_port*.u_port.head_*/CLK]
set port_ends [concat [get_pins u_bank_field.g_port*.u_port.*/D] [get_pins u_bank_field.g_port*.u_port.*u_cell/GATE]]
set bank_ends [get_pins u_bank_field.g_bank*.u_bank.u_sram.u_macro/B_ADDR*]
if {[llength $heads] == 0 || [llength $port_ends] == 0 || [llength $bank_ends] == 0} {
  error "loop_paths: [llength $heads] head registers, [llength $port_ends] port ends, [llength $bank_ends] bank address pins"
}

set report_file [file join $build_dir $stage loop_paths.rpt]
set report [open $report_file w]
puts $report "loop paths of $build_dir at stage $stage, slow corner"
foreach {group ends} [list loop $port_ends bank $bank_ends] {
  set paths [find_timing_paths -from $heads -to $ends -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "loop_paths: no $group path found"
  }
  foreach path $paths {
    set line [format "%s %s %7.3f  %s -> %s" $group $stage [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
  }
}
close $report

# Whole paths of the worst three loop ends, with the cells' load and slew
report_checks -from $heads -to $port_ends -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report_file
