# Clock arrival across both levels at one corner: insertion delay of the top's and the lanes'
# registers, their skew on the lanes' port paths, and clock-tree slew where the SDC limits it

source [file join [file dirname [info script]] flat_design.tcl]

# Registers on a lane's port paths must lie within this much of their mean arrival: 3% of the
# period or 0.5 ns, whichever is more, as sign-off holds each level's port registers with
# macros present.
set port_skew_limit [expr {max(0.03 * [get_property [get_clocks clk] period], 0.5)}]

# Midway between the early and the late arrival of the rising edge, as the port budgets count
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  return [list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $sorted end]]
}

# Register clock pins, macros left out
set registers {}
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set registers [get_full_name $pin] [arrival $pin]
}
set top_times {}
set lane_times {}
dict for {name time} $registers {
  if {[regexp {^u_lane[0-3]/} $name]} {
    lappend lane_times $time
  } else {
    lappend top_times $time
  }
}
foreach {label times} [list "top registers" $top_times "lane registers" $lane_times \
                         "all registers" [concat $top_times $lane_times]] {
  lassign [summary $times] count least mean most
  puts [format "clk %s %s: %d, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
    $corner $label $count $least $most $mean [expr {$most - $least}]]
}
if {[llength $top_times] == 0 || [llength $lane_times] == 0} {
  fail "clock: no registers of [expr {[llength $top_times] ? "the lanes" : "the top"}] on clk"
}
foreach lane $lanes {
  set pin [get_pins $lane/clk]
  puts [format "clk %s %s/clk: %.3f ns" $corner $lane [arrival $pin]]
}

# Registers on the lanes' port paths, on both sides of each edge
set port_registers {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk rst_n lane_id scan_en scan_mode} || [string match scan_* $port]} continue
    set ends [concat [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] \
                     [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]]
    foreach end $ends {
      if {[get_property $end is_port]} continue
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
        set name [get_full_name $clock_pin]
        if {[dict exists $registers $name]} {
          dict set port_registers $name [dict get $registers $name]
        }
      }
    }
  }
}
lassign [summary [dict values $port_registers]] count least mean most
set worst ""
set offset 0.0
dict for {name time} $port_registers {
  if {abs($time - $mean) > $offset} {
    set offset [expr {abs($time - $mean)}]
    set worst $name
  }
}
set line [format "port registers %s: %d, %.3f to %.3f ns, mean %.3f; furthest %.3f ns off (%s), at most %.3f" \
  $corner $count $least $most $mean $offset $worst $port_skew_limit]
if {$count == 0} {
  fail "port registers $corner: none found on the lanes' port paths"
} elseif {$offset > $port_skew_limit} {
  fail $line
} else {
  puts "PASS $line"
}

# Clock-tree slew, only where the SDC limits it on clock paths
set limit ""
set sdc [open $::env(FLAT_SDC)]
foreach command [split [string map [list "\\\n" " "] [read $sdc]] \n] {
  if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $command -> words]} {
    foreach word $words {
      if {[string is double -strict $word]} {
        set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
      }
    }
  }
}
close $sdc
if {$limit eq ""} {
  puts "clock slew $mode $corner: the SDC sets no clock-path transition limit, so none is measured"
} else {
  # The tree: from each clock port through buffers, inverters, gates and muxes down to the
  # clock pins of registers and macros
  set stops [get_cells -hierarchical [all_registers -cells]]
  set stop_names [lmap cell $stops { get_full_name $cell }]
  set tree {}
  set frontier [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set frontier [get_ports $frontier]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach load [get_fanout -from $driver -flat -pin_levels 1] {
        set name [get_full_name $load]
        if {[dict exists $tree $name] || [get_property $load is_port]} continue
        dict set tree $name $load
        set cell [get_cells -of_objects $load]
        if {[get_full_name $cell] in $stop_names || [string match RM_* [get_property $cell ref_name]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {![dict exists $tree [get_full_name $output]]} {
            dict set tree [get_full_name $output] $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  set over 0
  set worst_slew 0.0
  set worst_pin ""
  dict for {name pin} $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
    }
  }
  set line [format "clock slew %s %s: %d tree pins, worst %.3f ns at %s, %d over the limit of %.3f ns" \
    $mode $corner [dict size $tree] $worst_slew $worst_pin $over $limit]
  if {$over > 0 || [dict size $tree] == 0} {
    fail $line
  } else {
    puts "PASS $line"
  }
}

if {[llength $failures] > 0} {
  puts "clock tree $mode $corner: FAIL"
  exit 1
}
puts "clock tree $mode $corner: PASS"
exit 0
