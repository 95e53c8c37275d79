# Floorplan and scan targets of a placed level and of its flow settings
#
# openroad -exit flow/check_targets.tcl, with CHECK_LEVEL (wrp_top or wrp_lane), CHECK_DEF
# (the placed DEF), CHECK_LEFS (the views the DEF needs, kit LEFs first) and, for the flow
# settings, CHECK_SETUP (the level's setup.tcl). CHECK_PLANT names a script that plants a fault
# after the DEF is read. Exits 1 if any target is missed.

set level $::env(CHECK_LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/top_scan.tcl
if {[info exists ::env(CHECK_SETUP)] && $::env(CHECK_SETUP) ne ""} {
  source $::env(CHECK_SETUP)
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_PLANT)] && $::env(CHECK_PLANT) ne ""} {
  puts "planted fault: $::env(CHECK_PLANT)"
  source $::env(CHECK_PLANT)
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set passed 0
set failed 0

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc on_grid {inst} {
  lassign [$inst getLocation] x y
  set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
  if {$grid <= 0} {
    set grid 1
  }
  return [expr {$x % $grid == 0 && $y % $grid == 0}]
}

proc standard_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lappend cells $inst
  }
  return $cells
}

# Standard cells whose boxes overlap a region
proc cells_in {cells x1 y1 x2 y2} {
  set inside {}
  foreach inst $cells {
    lassign [box_of $inst] a b c d
    if {$a < $x2 - 1e-3 && $c > $x1 + 1e-3 && $b < $y2 - 1e-3 && $d > $y1 + 1e-3} {
      lappend inside [$inst getName]
    }
  }
  return $inside
}

proc port_edge {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return missing
  }
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$::die xMin]} { lappend edges west }
  if {[$box xMax] >= [$::die xMax]} { lappend edges east }
  if {[$box yMin] <= [$::die yMin]} { lappend edges south }
  if {[$box yMax] >= [$::die yMax]} { lappend edges north }
  return $edges
}

proc port_layers {name} {
  set layers {}
  foreach pin [[$::block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc signal_ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc check_port_side {group pattern edge {layers {}} {outside {}}} {
  set names [signal_ports $pattern]
  set wrong {}
  foreach name $names {
    set ok [expr {$edge in [port_edge $name]}]
    foreach layer [port_layers $name] {
      if {$layers ne {} && $layer ni $layers} {
        set ok 0
      }
    }
    set x [um [[[$::block findBTerm $name] getBBox] xMin]]
    foreach span $outside {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set ok 0
      }
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  set where "on the $edge edge"
  if {$layers ne {}} {
    append where " on [join $layers {, }]"
  }
  if {$outside ne {}} {
    append where " beside the lanes"
  }
  check "pins $group" [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] $where, misplaced: [lrange $wrong 0 4]"
}

# Chains
# Follows each chain from its scan_in port through buffers, inverters and the SCD pins of scan
# flops to its scan_out port, and returns the flops in order, or "broken" and those found.
proc next_in_chain {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return end
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL" &&
        [llength [$inst getITerms]] <= 4} {
      set found [next_in_chain [$output getNet] $chain [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc follow_chain {chain} {
  set port [$::block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$::block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    return broken
  }
  set net [$port getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    set found [next_in_chain $net $chain 0]
    if {$found eq "end"} {
      return $flops
    }
    if {$found eq "" || [$found findITerm Q] eq "NULL"} {
      return [list broken {*}$flops]
    }
    lappend flops $found
    set net [[$found findITerm Q] getNet]
  }
  return [list broken {*}$flops]
}

# Every scan flop is in exactly one chain, spares included. Spare flops (named spare_) are
# meant for new registers of a later change on spare_clock, so they must sit in its chains.
proc check_chains {chains {spare_clock ""}} {
  set seen {}
  set chain_clock {}
  foreach {clock numbers} $chains {
    foreach chain $numbers {
      set flops [follow_chain $chain]
      if {[lindex $flops 0] eq "broken"} {
        check "chain $chain" 0 "does not reach scan_out\[$chain\] from scan_in\[$chain\]"
        continue
      }
      set clocks [lsort -unique [lmap inst $flops { flop_clock $inst }]]
      set last [lindex $flops end]
      set ends_on_first_stage [expr {$last ne "" && [synchronizer_first_stage $last]}]
      check "chain $chain" [expr {[llength $flops] > 0 && $clocks eq [list $clock] && !$ends_on_first_stage}] \
        "[llength $flops] flops on [join $clocks {, }], want $clock; last [expr {$last eq "" ? "none" : [$last getName]}]"
      foreach inst $flops {
        dict incr seen [$inst getName]
        dict set chain_clock [$inst getName] $clock
      }
    }
  }
  set missing {}
  set twice {}
  foreach inst [scan_flops] {
    set name [$inst getName]
    if {![dict exists $seen $name]} {
      lappend missing $name
    } elseif {[dict get $seen $name] > 1} {
      lappend twice $name
    }
  }
  check "chains cover the flops" [expr {[llength $missing] == 0 && [llength $twice] == 0}] \
    "[dict size $seen] flops in chains, [llength $missing] left out [lrange $missing 0 2], [llength $twice] in two"
  if {$spare_clock eq ""} return

  set spares {}
  set outside {}
  set groups {}
  foreach inst [scan_flops] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+\d+)_} $name -> group]} continue
    lappend spares $name
    dict incr groups $group
    if {![dict exists $chain_clock $name] || [dict get $chain_clock $name] ne $spare_clock
        || [flop_clock $inst] ne $spare_clock} {
      lappend outside $name
    }
  }
  set banks [llength [lsearch -all -regexp [dict keys $groups] {^bank}]]
  set ports [llength [lsearch -all -regexp [dict keys $groups] {^port}]]
  check "spare flops in $spare_clock chains" [expr {$banks == 16 && $ports == 4 && [llength $outside] == 0}] \
    "[llength $spares] spare scan flops beside $banks arbiters (want 16) and $ports gather ports (want 4),\
    [llength $outside] outside the $spare_clock chains [lrange $outside 0 2]"
}

# Held room for the late change
# Each bank's arbiter, each gather port's head clock gate and the order logic between the
# ports has a region named held_bank<n>, held_port<n> or held_order. A region must be covered
# by a hard placement blockage and by routing blockages on Metal1 and Metal2, hold no cell,
# have rows for the change's cells at the flow's fill (held_rooms and held_room_use of the
# level's setup) and stand within reach of the logic that it serves.
set held_room_reach 150.0

proc overlap {a1 a2 b1 b2} {
  return [expr {max(0.0, min($a2, $b2) - max($a1, $b1))}]
}

proc box_overlap {box x1 y1 x2 y2} {
  lassign $box a b c d
  return [expr {[overlap $a $c $x1 $x2] * [overlap $b $d $y1 $y2]}]
}

proc covers {box x1 y1 x2 y2} {
  lassign $box a b c d
  return [expr {$a <= $x1 + 1e-3 && $b <= $y1 + 1e-3 && $c >= $x2 - 1e-3 && $d >= $y2 - 1e-3}]
}

proc centre_of {insts} {
  set xs [lmap inst $insts { lindex [inst_center $inst] 0 }]
  set ys [lmap inst $insts { lindex [inst_center $inst] 1 }]
  return [list [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

proc check_held_rooms {} {
  if {![info exists ::held_rooms]} {
    check "held rooms" 0 "no held_rooms setting read (CHECK_SETUP)"
    return
  }
  set rooms {}
  foreach region [$::block getRegions] {
    set boxes [$region getBoundaries]
    if {[regexp {^held_} [$region getName]] && [llength $boxes] == 1} {
      set box [lindex $boxes 0]
      dict set rooms [$region getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set placement {}
  set routing {Metal1 {} Metal2 {}}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend placement [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[dict exists $routing $layer]} {
      dict lappend routing $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set rows [lmap row [$::block getRows] {
    set box [$row getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]
  set logic {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_bank_field\.g_bank\[(\d+)\]\.u_bank\.u_arbiter\.} $name -> bank]} {
      dict lappend logic held_bank$bank $inst
    } elseif {[regexp {^u_bank_field\.g_port\[(\d+)\]\.u_port\.u_head_gate\.} $name -> port]} {
      dict lappend logic held_port$port $inst
      dict lappend logic held_order $inst
    }
  }
  set cells [standard_cells]
  set want {held_order}
  for {set index 0} {$index < 16} {incr index} {
    lappend want held_bank$index
  }
  for {set index 0} {$index < 4} {incr index} {
    lappend want held_port$index
  }
  set faults {}
  set least {}
  foreach name $want {
    if {![dict exists $rooms $name]} {
      lappend faults "$name missing"
      continue
    }
    lassign [dict get $rooms $name] x1 y1 x2 y2
    regexp {^held_([a-z]+)} $name -> kind
    set setting [dict get $::held_rooms $kind]
    set need [expr {[dict get $setting added] / $::held_room_use}]
    set area 0.0
    foreach row $rows {
      set area [expr {$area + [box_overlap $row $x1 $y1 $x2 $y2]}]
    }
    if {$area < $need - 1.0} {
      lappend faults [format "%s has %.0f um2 of rows, needs %.0f" $name $area $need]
    }
    if {![llength [lmap box $placement { expr {[covers $box $x1 $y1 $x2 $y2] ? 1 : [continue]} }]]} {
      lappend faults "$name has no hard placement blockage"
    }
    foreach layer {Metal1 Metal2} {
      if {![llength [lmap box [dict get $routing $layer] { expr {[covers $box $x1 $y1 $x2 $y2] ? 1 : [continue]} }]]} {
        lappend faults "$name has no $layer blockage"
      }
    }
    set inside [cells_in $cells $x1 $y1 $x2 $y2]
    if {[llength $inside] > 0} {
      lappend faults "$name holds [llength $inside] cells such as [lindex $inside 0]"
    }
    if {![dict exists $logic $name]} {
      lappend faults "$name serves no logic"
      continue
    }
    lassign [centre_of [dict get $logic $name]] x y
    set distance [expr {abs(($x1 + $x2) / 2 - $x) + abs(($y1 + $y2) / 2 - $y)}]
    if {$distance > $::held_room_reach} {
      lappend faults [format "%s stands %.0f um from its logic" $name $distance]
    }
    if {![dict exists $least $kind] || $area < [lindex [dict get $least $kind] 1]} {
      dict set least $kind [list $name $area]
    }
  }
  set detail [lmap {kind entry} $least { format "least %s room %.0f um2 at %s" $kind [lindex $entry 1] [lindex $entry 0] }]
  check "held rooms" [expr {[llength $faults] == 0}] \
    "[dict size $rooms] of [llength $want] rooms found; [join $detail {, }]; faults: [lrange $faults 0 3]"
}

# TopMetal2 lines wider than 5 um keep 5 um from any line beside them over more than 50 um
# (the kit's TM2.bR).
proc check_tm2_spacing {} {
  set shapes {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        lappend shapes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  set faults 0
  set wide 0
  foreach a $shapes {
    lassign $a ax1 ay1 ax2 ay2
    if {min($ax2 - $ax1, $ay2 - $ay1) <= 5.0} continue
    incr wide
    foreach b $shapes {
      if {$a eq $b} continue
      lassign $b bx1 by1 bx2 by2
      set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      if {($run_x > 50.0 && $gap_y >= 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x >= 0 && $gap_x < 5.0)} {
        incr faults
      }
    }
  }
  check "TopMetal2 wide-line spacing" [expr {$faults == 0}] "[llength $shapes] supply shapes, $wide wider than 5 um, $faults too close"
}

# Layers of the supply straps and rails; the pads inside via stacks are left out.
proc supply_layers {} {
  set layers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $::units} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  return [lsort -unique $layers]
}

# Layers of the routed signal wires, read from the DEF's NETS section
proc signal_wire_layers {} {
  set layers {}
  set file [open $::env(CHECK_DEF)]
  set in_nets 0
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
        dict set layers $layer 1
      }
    }
  }
  close $file
  return [lsort [dict keys $layers]]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc check_routing_layers {setting top_signal supply} {
  lassign [split $setting -] low high
  check "signal layers setting" [expr {$high eq $top_signal}] "set_routing_layers -signal $setting, top layer wanted $top_signal"
  set wires [signal_wire_layers]
  set above [lmap layer $wires { expr {[layer_number $layer] > [layer_number $top_signal] ? $layer : [continue]} }]
  check "signal wires" [expr {[llength $above] == 0}] "on [expr {$wires eq {} ? "no layer yet" : [join $wires {, }]}]"
  set grid [supply_layers]
  set extra [lmap layer $grid { expr {$layer in $supply ? [continue] : $layer} }]
  check "grid layers" [expr {[llength $grid] > 0 && [llength $extra] == 0}] "[join $grid {, }], allowed [join $supply {, }]"
}

# Top level
proc check_top {} {
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  set width [um [$::die dx]]
  set height [um [$::die dy]]
  set area [expr {$width * $height / 1e6}]
  check "outline" [expr {$area <= 7.0 && $width / $height >= 1.1 && $width / $height <= 1.3}] \
    [format "%.2f x %.2f um, %.3f mm2 (at most 7.0), aspect %.3f (1.1 to 1.3)" $width $height $area [expr {$width / $height}]]

  # lanes
  set lanes {}
  foreach inst [instances_of wrp_lane] {
    regexp {lane\D*(\d+)} [$inst getName] -> index
    dict set lanes $index $inst
  }
  check "lanes" [expr {[lsort [dict keys $lanes]] eq {0 1 2 3}}] "found [lsort [dict keys $lanes]]"
  if {[dict size $lanes] != 4} return
  set want {0 R0 1 R0 2 MX 3 MX}
  set wrong {}
  foreach {index orient} $want {
    if {[[dict get $lanes $index] getOrient] ne $orient || ![on_grid [dict get $lanes $index]]} {
      lappend wrong "u_lane$index [[dict get $lanes $index] getOrient]"
    }
  }
  check "lane orientation" [expr {[llength $wrong] == 0}] "lanes 0, 1 unmirrored, 2, 3 mirrored about x, on the grid; wrong: $wrong"
  lassign [box_of [dict get $lanes 0]] l0x1 l0y1 l0x2 l0y2
  lassign [box_of [dict get $lanes 1]] l1x1 l1y1 l1x2 l1y2
  lassign [box_of [dict get $lanes 2]] l2x1 l2y1 l2x2 l2y2
  lassign [box_of [dict get $lanes 3]] l3x1 l3y1 l3x2 l3y2
  set channel_north [expr {$l1x1 - $l0x2}]
  set channel_south [expr {$l3x1 - $l2x2}]
  set centred [expr {abs(($l0x1 - [um [$::die xMin]]) - ([um [$::die xMax]] - $l1x2)) <= 1.0 &&
                     abs(($l2x1 - [um [$::die xMin]]) - ([um [$::die xMax]] - $l3x2)) <= 1.0}]
  set rows_ok [expr {$l0y1 == $l1y1 && $l2y1 == $l3y1 && $l0y1 > $l2y2 && $channel_north >= 0 && $channel_south >= 0}]
  check "lane rows" [expr {$rows_ok && $centred && $channel_north <= 40.0 && $channel_south <= 40.0}] \
    [format "north row 0 west of 1, channel %.2f um; south row 2 west of 3, channel %.2f um (at most 40); centred %s" \
      $channel_north $channel_south [expr {$centred ? "yes" : "no"}]]

  # banks and line buffers
  set banks {}
  set line_buffers {}
  foreach inst [instances_of $sram] {
    regexp {(\d+)\D*$} [$inst getName] -> index
    if {[regexp {line} [$inst getName]]} {
      dict set line_buffers $index $inst
    } else {
      dict set banks $index $inst
    }
  }
  check "SRAMs" [expr {[dict size $banks] == 16 && [dict size $line_buffers] == 2}] \
    "[dict size $banks] banks, [dict size $line_buffers] line buffers"
  if {[dict size $banks] != 16 || [dict size $line_buffers] != 2} return
  set rows {
    {MX {0 1 2 3}}
    {R0 {4 5 6 7}}
    {R0 {line0 line1}}
    {MX {8 9 10 11}}
    {R0 {12 13 14 15}}
  }
  set wrong {}
  set previous_bottom 1e9
  set columns {}
  foreach row $rows {
    lassign $row orient members
    set bottom {}
    set west -1e9
    foreach member $members {
      if {[string match line* $member]} {
        set inst [dict get $line_buffers [string range $member 4 end]]
      } else {
        set inst [dict get $banks $member]
      }
      lassign [box_of $inst] x1 y1 x2 y2
      if {[$inst getOrient] ne $orient || ![on_grid $inst] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$member [$inst getOrient] [$inst getPlacementStatus]"
      }
      if {$x1 <= $west || ($bottom ne {} && $y1 != $bottom) || $y2 > $previous_bottom + 1e-3} {
        lappend wrong "$member at [format %.2f,%.2f $x1 $y1]"
      }
      lappend columns [format %.3f $x1]
      set west $x1
      set bottom $y1
    }
    set previous_bottom $bottom
  }
  check "bank field" [expr {[llength $wrong] == 0}] \
    "rows north to south: banks 0-3 pins north, 4-7 pins south, line buffers east pins south, 8-11 pins north, 12-15 pins south; fixed, on the grid; wrong: [lrange $wrong 0 3]"
  set column_x [lsort -unique -real $columns]
  check "bank columns" [expr {[llength $column_x] == 4}] "columns at [join $column_x {, }] um"
  set lb0 [box_of [dict get $line_buffers 0]]
  set lb1 [box_of [dict get $line_buffers 1]]
  check "line buffers east" [expr {[lindex $lb0 0] == [lindex $column_x 2] && [lindex $lb1 0] == [lindex $column_x 3]}] \
    "line buffers in columns 2 and 3"

  # keep-outs
  set cells [standard_cells]
  set row_height 3.78
  set blocked {}
  foreach inst [concat [dict values $banks] [dict values $line_buffers] [dict values $lanes]] {
    lassign [box_of $inst] x1 y1 x2 y2
    if {[$inst getOrient] eq "MX"} {
      set inside [cells_in $cells $x1 $y2 $x2 [expr {$y2 + 2 * $row_height}]]
    } else {
      set inside [cells_in $cells $x1 [expr {$y1 - 2 * $row_height}] $x2 $y1]
    }
    lappend blocked {*}$inside
  }
  check "pin-edge halos" [expr {[llength $blocked] == 0}] \
    "no cell within two rows of a macro's pin edge; found [llength $blocked] [lrange $blocked 0 2]"
  set in_gaps {}
  set bank_boxes [lmap inst [dict values $banks] { box_of $inst }]
  set field_top [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 3 }]]
  set field_bottom [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 1 }]]
  set sram_width [expr {[lindex $bank_boxes 0 2] - [lindex $bank_boxes 0 0]}]
  for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {[lindex $column_x $column] + $sram_width}]
    set x2 [lindex $column_x [expr {$column + 1}]]
    foreach box $bank_boxes {
      lassign $box bx1 by1 bx2 by2
      if {abs($bx1 - [lindex $column_x $column]) < 1e-3} {
        lappend in_gaps {*}[cells_in $cells $x1 $by1 $x2 $by2]
      }
    }
  }
  lappend in_gaps {*}[cells_in $cells $l0x2 $l0y1 $l1x1 $l0y2]
  lappend in_gaps {*}[cells_in $cells $l2x2 $l2y1 $l3x1 $l2y2]
  check "channels kept for wires" [expr {[llength $in_gaps] == 0}] \
    "no cell in the column gaps of the bank rows or between the lanes; found [llength $in_gaps] [lrange $in_gaps 0 2]"

  # utilization of the room left to cells
  set core [$::block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach inst [concat [dict values $banks] [dict values $line_buffers] [dict values $lanes]] {
    lassign [box_of $inst] x1 y1 x2 y2
    set free [expr {$free - ($x2 - $x1) * ($y2 - $y1)}]
  }
  set used 0.0
  foreach inst $cells {
    lassign [box_of $inst] x1 y1 x2 y2
    set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
  }
  check "cell utilization" [expr {$used / $free <= 0.7}] \
    [format "%.0f um2 of cells in %.0f um2 beside the macros and lanes, %.1f%% (at most 70%%)" $used $free [expr {100 * $used / $free}]]

  # pins
  set lane_spans [list [list $l0x1 $l1x2]]
  check_port_side "video in" vin_* west
  check_port_side "video out" vout_* east
  check_port_side "register port" reg_* north {Metal2 Metal4} $lane_spans
  check_port_side "MCU clock" mcu_clk north
  check_port_side "core clock" clk west

  # chains and layers
  check_chains {clk {8 9 10 11 12 13 14} mcu_clk {15}} clk
  check_held_rooms
  check_tm2_spacing
}

# Lane
proc check_lane {} {
  set width [um [$::die dx]]
  set height [um [$::die dy]]
  # The lane's height sets both lane bands of the top: 141 rows and a margin of two rows
  # at each edge. Its width follows its cells.
  set lane_height [expr {(141 + 4) * 3.78}]
  check "outline" [expr {abs($height - $lane_height) < 0.005}] \
    [format "%.2f x %.2f um, %.2f um high (141 rows and their margins)" $width $height $lane_height]
  set core [$::block getCoreArea]
  set used 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lassign [box_of $inst] x1 y1 x2 y2
    set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
  check "utilization" [expr {abs($utilization - 66.0) <= 3.0}] [format "%.1f%% of the core (66%% within 3 points)" $utilization]
  set off_edge {}
  foreach name [signal_ports *] {
    if {[port_edge $name] ne "south"} {
      lappend off_edge $name
    }
  }
  check "pins" [expr {[llength $off_edge] == 0}] "every signal pin on the south edge, which faces the banks; elsewhere: [lrange $off_edge 0 4]"
  check_chains {clk {0 1}}
}

switch $level {
  wrp_top {
    check_top
    if {[info exists ::signal_layers]} {
      check_routing_layers $::signal_layers TopMetal2 {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
    }
  }
  wrp_lane {
    check_lane
    if {[info exists ::signal_layers]} {
      check_routing_layers $::signal_layers Metal5 {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    }
  }
  default {
    error "check_targets: unknown level $level"
  }
}

puts "targets: $passed passed, $failed failed"
exit [expr {$failed > 0}]
