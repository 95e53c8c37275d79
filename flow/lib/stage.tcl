# Stage databases, constraints and reports

# Stages after the clock tree read the constraints with propagated clocks.
set clocked_stages {clock route final eco}

proc stage_file {stage {extension odb}} {
  return [file join $::build_dir $stage $::design.$extension]
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::sdc_file
  }
  read_sdc $sdc
  if {[info exists ::flow_free_ports]} {
    foreach port $::flow_free_ports {
      unset_case_analysis [get_ports $port]
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc open_stage {stage {corners {}}} {
  read_db [stage_file $stage]
  read_timing_views $corners
  if {$stage in $::clocked_stages} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_layer_settings
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
proc write_stage {stage} {
  file mkdir [file join $::build_dir $stage]
  write_db [stage_file $stage]
  write_def [stage_file $stage def]
}

proc save_stage {stage} {
  write_stage $stage
  report_stage $stage
}

# Optional extras of the layout tool in use; a hooks file of the tool may add to them.
proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}

proc run_tool_hook {name args} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name {*}$args
    return 1
  }
  return 0
}

proc slack_figures {} {
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  return [list $setup $tns $hold]
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Timing at each corner, area, and a summary line in build/DESIGN/stages.txt
proc report_stage {stage} {
  set dir [file join $::build_dir $stage]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set cells 0
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      incr cells
      if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        incr placed
      }
    }
  }
  set line [format "%-9s cells %6d  util %5.1f%%  die %.2f x %.2f um" $stage $cells [core_utilization] \
    [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  # Slack means little before the cells have places.
  if {2 * $placed > $cells} {
    lassign [slack_figures] setup tns hold
    append line [format "  wns %7.3f  tns %9.2f  hold %7.3f" $setup $tns $hold]
  }
  if {[file exists $dir/drc.rpt]} {
    append line "  drc [drc_count $dir/drc.rpt]"
  }
  puts $line
  set summary [open [file join $::build_dir stages.txt] a]
  puts $summary $line
  close $summary

  set report [open $dir/timing.rpt w]
  puts $report $line
  close $report
  foreach corner $::loaded_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $dir/timing.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 >> $dir/timing.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt
}

# A copy of an SDC without its set_driving_cell lines, for timing views: the driver's
# delay would otherwise be counted into every arc of the view.
proc sdc_without_drivers {sdc copy} {
  set source [open $sdc]
  set target [open $copy w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  return $copy
}
