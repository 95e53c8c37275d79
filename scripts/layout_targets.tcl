# Floorplan targets read from a final layout: the partition's utilization (wrp_lane) or the
# channel between the two lanes of each row (wrp_top); exits 1 on a miss

set level $::env(TARGET_LEVEL)
foreach lef $::env(TARGET_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]
set failures 0

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# Kept nets and the arbiters between them
# Every net of flow/wrp_top/kept_nets.tcl must be in the layout, driven and read, and in the
# netlist written beside it. At each bank the cells named under the arbiter's instance must
# drive the twelve winner nets and read only the twelve request nets and one another, and no
# other cell may read a net between them, so that the late change replaces the arbiter alone.
# Buffers and inverters that repair puts on such nets are followed through.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow wrp_top kept_nets.tcl]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# The nets that a net reaches through repeaters outside the cells given, itself included
proc repeated_nets {net within} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst] && ![dict exists $within [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[repeated_nets [$output getNet] $within]
        }
      }
    }
  }
  return $nets
}

# The net that a net comes from through repeaters
proc source_net {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [repeater [$driver getInst]]} {
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {}} break
    set net $input
    set driver [$net getFirstOutput]
  }
  return $net
}

proc check_kept_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
  }
  set netlist_wires {}
  if {[info exists ::env(TARGET_NETLIST)] && $::env(TARGET_NETLIST) ne ""} {
    set file [open $::env(TARGET_NETLIST)]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*wire\s+\\?(\S+)\s*;} $line -> name]} {
        dict set netlist_wires $name 1
      }
    }
    close $file
  }
  dict for {group names} [kept_nets] {
    set missing {}
    set open {}
    set unlisted {}
    foreach name $names {
      if {![dict exists $nets $name]} {
        lappend missing $name
        continue
      }
      set net [dict get $nets $name]
      set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
      if {[$net getFirstOutput] eq "NULL" || $loads == 0} {
        lappend open $name
      }
      if {![dict exists $netlist_wires $name]} {
        lappend unlisted $name
      }
    }
    result [expr {[llength $missing] == 0 && [llength $open] == 0 && [llength $unlisted] == 0}] \
      "kept nets $group: [llength $names] by name; missing [llength $missing] [lrange $missing 0 1],\
      undriven or unread [llength $open] [lrange $open 0 1], not in the netlist [llength $unlisted] [lrange $unlisted 0 1]"
  }

  set faults {}
  set cells 0
  for {set bank 0} {$bank < $::kept_banks} {incr bank} {
    set prefix [arbiter_prefix $bank]
    set arbiter {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [plain [$inst getName]]] == 0} {
        dict set arbiter [$inst getName] 1
      }
    }
    incr cells [dict size $arbiter]
    set requests {}
    set winners {}
    for {set candidate 0} {$candidate < $::kept_candidates} {incr candidate} {
      foreach {kind name} [list requests [kept_request_net $bank $candidate] winners [kept_winner_net $bank $candidate]] {
        if {[dict exists $nets $name]} {
          dict set $kind [[dict get $nets $name] getName] 1
        }
      }
    }
    if {[dict size $arbiter] == 0 || [dict size $requests] != $::kept_candidates || [dict size $winners] != $::kept_candidates} {
      lappend faults "bank $bank: [dict size $arbiter] arbiter cells, [dict size $requests] request and [dict size $winners] winner nets"
      continue
    }
    foreach name [dict keys $winners] {
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $arbiter [[$driver getInst] getName]]} {
        lappend faults "bank $bank: [plain $name] is not driven by the arbiter"
      }
    }
    foreach name [dict keys $arbiter] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          set origin [source_net $net]
          set driver [$origin getFirstOutput]
          if {![dict exists $requests [$origin getName]] && ($driver eq "NULL" || ![dict exists $arbiter [[$driver getInst] getName]])} {
            lappend faults "bank $bank: [plain $name] reads [plain [$origin getName]]"
          }
        } elseif {[$iterm isOutputSignal] && ![dict exists $winners [$net getName]]} {
          foreach reached [repeated_nets $net $arbiter] {
            foreach load [$reached getITerms] {
              set inst [$load getInst]
              if {![$load isInputSignal] || [dict exists $arbiter [$inst getName]] || [repeater $inst]} continue
              if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
              lappend faults "bank $bank: [plain [$inst getName]] outside the arbiter reads [plain [$reached getName]]"
            }
          }
        }
      }
    }
  }
  result [expr {[llength $faults] == 0}] \
    "arbiters between the kept nets: $cells cells under $::kept_banks arbiters, [llength $faults] faults [lrange $faults 0 2]"
}

switch $level {
  wrp_lane {
    # Cells and the mesh SRAM over the core; filler cells are room, not use.
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} continue
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      set used [expr {$used + $area}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        incr cells
      }
    }
    set target 66.0
    set tolerance 3.0
    set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
    set cell_share [expr {$core_area > $macro_area ? 100.0 * ($used - $macro_area) / ($core_area - $macro_area) : 0.0}]
    result [expr {$cells > 0 && abs($utilization - $target) <= $tolerance}] \
      [format "utilization %.1f%% (target %.0f%% within %.0f points): %d cells and the macros take %.0f um2 of a core of %.0f um2; cells alone fill %.1f%% beside the macros" \
        $utilization $target $tolerance $cells $used $core_area $cell_share]
  }
  wrp_top {
    check_kept_nets
    set lanes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "wrp_lane"} {
        dict set lanes [$inst getName] [$inst getBBox]
      }
    }
    if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
      result 0 "lanes: found '[lsort [dict keys $lanes]]', want u_lane0 to u_lane3"
    } else {
      foreach {row west east} {north u_lane0 u_lane1 south u_lane2 u_lane3} {
        set left [dict get $lanes $west]
        set right [dict get $lanes $east]
        set width [um [expr {[$right xMin] - [$left xMax]}]]
        set overlap [um [expr {min([$left yMax], [$right yMax]) - max([$left yMin], [$right yMin])}]]
        set height [um [expr {min([$left getDY], [$right getDY])}]]
        result [expr {$width >= 0.0 && $width <= 40.0 && abs($overlap - $height) < 0.01}] \
          [format "channel %s, %s to %s: %.2f um wide (at most 40), side by side over %.2f of %.2f um" \
            $row $west $east $width $overlap $height]
      }
    }
  }
  default {
    error "layout_targets: unknown level $level"
  }
}

puts "layout targets $level: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
