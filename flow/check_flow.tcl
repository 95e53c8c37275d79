# Results of a level's layout flow that must hold at every landing
#
# Run by make check-flow-lane and check-flow-top in the layout session, with CHECK_LEVEL
# (wrp_lane or wrp_top) and CHECK_PENDING (the pending list). Exits 1 if a check fails.

set level $::env(CHECK_LEVEL)
source [file join [file dirname [file normalize [info script]]] $level setup.tcl]
set stage final
set stage_dir [file join $build_dir $stage]
set passed 0
set listed 0
set failed 0

proc check {name ok detail {pending_keys {}}} {
  set own_row [pending_row [lsearch -all -inline $pending_keys flow.*]]
  if {$ok && $own_row ne ""} {
    puts "FAIL $name: $detail, but the pending list still names it ($own_row)"
    incr ::failed
  } elseif {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } elseif {[set row [pending_row $pending_keys]] ne ""} {
    puts "LISTED $name: $detail (pending: $row)"
    incr ::listed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Pending rows
# A router violation or negative slack may stand while the pending list names it, under
# the level's own key (flow.wrp_top.setup) or, for slack, the sign-off check's (wrp_top:slack).
# A row of its own key under which nothing fails must go, so it fails the check.
set pending_rows {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set file [open $::env(CHECK_PENDING)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pending_rows $line
    }
  }
  close $file
}

proc pending_row {keys} {
  foreach row $::pending_rows {
    set row_key [lindex [split $row] 0]
    foreach key $keys {
      if {[string match $row_key $key] || [string match "$key:*" $row_key]} {
        return $row
      }
    }
  }
  return ""
}

# Constraints that match nothing
# Each object query that the SDC makes while it is read is repeated for every pattern on
# its own, so a list of names with one wrong name is found too.
set unmatched {}
set queries 0
proc query_patterns {command arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-hsc -filter -of_objects}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  incr ::queries
  set found [::checked_$command -quiet {*}$options {*}[expr {[llength $patterns] ? [list $patterns] : {}}]]
  foreach pattern $patterns {
    if {[llength [::checked_$command -quiet {*}$options $pattern]] == 0} {
      lappend ::unmatched "$command $pattern"
    }
  }
  if {[llength $found] == 0 && [llength $patterns] == 0} {
    lappend ::unmatched "$command $arguments"
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} "query_patterns $command \$args"
}
open_stage $stage
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
check constraints [expr {[llength $unmatched] == 0}] \
  "$queries object queries in $sdc_file, [llength $unmatched] names or patterns that match nothing[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 9] {, }]" : ""}]"

read_spef [stage_file $stage spef]

# Unconstrained endpoints, unclocked registers, loops
# The report holds the gaps alone; a tool's note that lands in it is left out.
set report [file join $stage_dir constraint_gaps.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set gaps [lsearch -all -inline -not -regexp [split [read $file] \n] {^(\[INFO |\s*$)}]
close $file
check endpoints [expr {[llength $gaps] == 0}] \
  "[llength $gaps] lines in [file tail $report][expr {[llength $gaps] ? ": [join [lrange $gaps 0 4] {; }]" : ""}]"

# Macros
# Each is fixed, inside the core, on the manufacturing grid, in an orientation without a
# quarter turn, and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {max(1, int(round([[[ord::get_db] getTech] getManufacturingGrid])))}]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
check macros [expr {[llength $faults] == 0}] \
  "[llength $macros] macros[expr {[llength $faults] ? ": [join [lrange $faults 0 9] {, }]" : ", all fixed and legal"}]"

if {[catch {check_placement -verbose} message]} {
  check placement 0 $message
} else {
  check placement 1 "every cell on a legal site"
}

# Supplies
# Every supply pin of every cell, macro and partition is on a supply net, and both grids
# reach every instance.
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_pins [expr {$supply_pins > 0 && [llength $open_pins] == 0}] \
  "[llength $open_pins] of $supply_pins supply pins not on their supply net[expr {[llength $open_pins] ? ": [join [lrange $open_pins 0 9] {, }]" : ""}]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    check grid_$net 0 $message
  } else {
    check grid_$net 1 "every instance reaches the grid"
  }
}

# Routing
# A signal net with two pins or more must have wires.
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
check routing [expr {[llength $unrouted] == 0}] \
  "$routed nets routed, [llength $unrouted] unrouted[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 9] {, }]" : ""}]"

# Router violations, from the final recount where the flow makes one
set drc_report [file join $build_dir route drc.rpt]
if {[file exists [file join $stage_dir drc.rpt]]} {
  set drc_report [file join $stage_dir drc.rpt]
}
if {[file exists $drc_report]} {
  set violations [drc_count $drc_report]
  check router_drc [expr {$violations == 0}] "$violations violations in $drc_report" [list flow.$level.router_drc]
} else {
  check router_drc 0 "no router report $drc_report"
}

# Slack with extracted parasitics, at every corner of the flow
lassign [slack_figures] setup tns hold
check setup [expr {$setup >= 0}] [format "worst %.3f ns, total %.2f ns" $setup $tns] \
  [list flow.$level.setup $level:slack]
check hold [expr {$hold >= 0}] [format "worst %.3f ns" $hold] [list flow.$level.hold $level:slack]

puts "flow: $passed passed, $listed listed as pending, $failed failed"
if {$failed} {
  exit 1
}
