# Top placement: room at the arbiters, global placement, spares, scan chains, repair
source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set block [ord::get_db_block]
set units [$block getDefUnits]
set stage_dir [file join $build_dir place]
file mkdir $stage_dir

# Banks and their read port pins
proc bank_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && ![regexp {line} [$inst getName]]} {
      lappend srams $inst
    }
  }
  return $srams
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The arbiter and address mux of a bank drive its read port: they end up in front of the
# B_ADDR pins, on the pin edge's side.
proc read_port_pins {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match B_ADDR* $name] || $name eq "B_MEN"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Room at the arbiters
# A stretch of channel in front of each bank's read port is held at half density, so the
# arbiter, its spares and the room held below for the late change find space there.
set room_width 80.0
set room_depth 24.0
set room_density 50
foreach sram [bank_srams] {
  set xs [lmap iterm [read_port_pins $sram] { lindex [pin_center $iterm] 0 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set y1 [expr {double([$box yMax]) / $units}]
    set y2 [expr {$y1 + $room_depth}]
  } else {
    set y2 [expr {double([$box yMin]) / $units}]
    set y1 [expr {$y2 - $room_depth}]
  }
  create_blockage -region [list [expr {$x - $room_width / 2}] $y1 [expr {$x + $room_width / 2}] $y2] \
    -max_density $room_density
}

# Channel mouths
# Where a column gap opens into a channel, wires turn from the gap into the channel. The
# first global routes crowded channel U at the mouths of the two western gaps, so cells are
# kept out of those mouths during global placement, over the channel's height and a gap's
# width to each side.
set crowded_mouths {U {0 1}}
set columns [lsort -unique -real [lmap sram [bank_srams] { expr {double([[$sram getBBox] xMin]) / $units} }]]
set sram_width [expr {double([[[lindex [bank_srams] 0] getBBox] getDX]) / $units}]
set rows [lsort -unique -real [lmap sram [bank_srams] { expr {double([[$sram getBBox] yMin]) / $units} }]]
set lane_bottoms {}
set lane_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_bottoms [expr {double([[$inst getBBox] yMin]) / $units}]
    lappend lane_tops [expr {double([[$inst getBBox] yMax]) / $units}]
  }
}
set lane_bottoms [lsort -real $lane_bottoms]
set lane_tops [lsort -real $lane_tops]
set sram_height [expr {double([[[lindex [bank_srams] 0] getBBox] getDY]) / $units}]
set channel_span [dict create \
  U [list [expr {[lindex $rows end] + $sram_height}] [lindex $lane_bottoms end]] \
  L [list [lindex $lane_tops 0] [lindex $rows 0]]]
dict for {channel gaps} $crowded_mouths {
  lassign [dict get $channel_span $channel] y1 y2
  foreach gap $gaps {
    set x1 [expr {[lindex $columns $gap] + $sram_width}]
    set x2 [lindex $columns [expr {$gap + 1}]]
    set width [expr {$x2 - $x1}]
    create_blockage -region [list [expr {$x1 - $width}] $y1 [expr {$x2 + $width}] $y2] -soft
  }
}

# Global placement
global_placement -timing_driven -density 0.6 {*}[tool_options global_placement]

# Spare cells
# Each bank gets gates and scan flops beside its arbiter, and each gather port beside its
# head registers, for the late change and for metal changes there. The late change adds one
# flop to a port and none to a bank, so each has that and one more; the gates are about a
# fifth of the cells that it adds to each, in the kinds it uses most. Inputs are tied, one
# tie cell for each spare so no tie net spreads, and the gates are kept by dont_touch. The
# flops stay free, or the tree builder stops on them. They take the core clock, the reset of
# the registers beside them and the scan enable, and are stitched below like every other
# flop, so new flops can be mapped onto them.
set spare_cells {
  bank {sg13g2_a22oi_1 3 sg13g2_a21oi_1 3 sg13g2_o21ai_1 2 sg13g2_nand3_1 2 sg13g2_nand2b_1 1 sg13g2_inv_1 2
        sg13g2_sdfrbpq_1 2}
  port {sg13g2_o21ai_1 4 sg13g2_nand2_1 3 sg13g2_a22oi_1 2 sg13g2_nand4_1 2 sg13g2_xor2_1 2 sg13g2_nor2_1 2
        sg13g2_inv_1 2 sg13g2_sdfrbpq_1 2}
}
set spare_flop_master sg13g2_sdfrbpq_1
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc tie_inputs {inst pins master port} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]_tie"]
  set net [odb::dbNet_create $block "[$inst getName]_tied"]
  [$tie findITerm $port] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
}

proc centroid {insts} {
  set xs [lmap inst $insts { lindex [inst_center $inst] 0 }]
  set ys [lmap inst $insts { lindex [inst_center $inst] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc arbiter_center {sram} {
  set drivers {}
  foreach iterm [read_port_pins $sram] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return [centroid $drivers]
}

# A spare flop resets with the first register under prefix whose reset pin is driven; a tied
# pin would hold it in reset, where it cannot shift. The database escapes the brackets of
# instance names, and the names are compared without the escapes.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc register_reset {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] != 0} continue
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    return [$pin getNet]
  }
  error "place: no register under $prefix has a driven reset"
}

proc add_spares {name kind location reset} {
  set block [ord::get_db_block]
  set members {}
  dict for {master count} [dict get $::spare_cells $kind] {
    for {set index 0} {$index < $count} {incr index} {
      if {$master eq $::spare_flop_master} {
        set inst_name "${name}_flop_$index"
      } else {
        set inst_name "${name}_${master}_$index"
      }
      lappend members [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    }
  }
  foreach inst $members {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set tied {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $::clock_net }
        RESET_B { $iterm connect $reset }
        SCE     { $iterm connect $::scan_enable_net }
        SCD     {}
        default { lappend tied [[$iterm getMTerm] getName] }
      }
    }
    tie_inputs $inst $tied {*}$::tie_low
    if {[[$inst getMaster] getName] ne $::spare_flop_master} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $members]
}

set spares 0
foreach sram [bank_srams] {
  regexp {(\d+)\D*$} [$sram getName] -> bank
  incr spares [add_spares "spare_bank$bank" bank [arbiter_center $sram] \
    [register_reset "u_bank_field.g_bank\[$bank\].u_bank.read_done"]]
}

set port_heads {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank_field\.g_port\[(\d+)\]\.u_port\.head_} [plain_name $inst] -> port]} {
    dict lappend port_heads $port $inst
  }
}
if {[lsort -integer [dict keys $port_heads]] ne {0 1 2 3}} {
  error "place: head registers found for gather ports [dict keys $port_heads], expected 0 to 3"
}
dict for {port heads} $port_heads {
  incr spares [add_spares "spare_port$port" port [centroid $heads] \
    [register_reset "u_bank_field.g_port\[$port\].u_port.head_valid"]]
}
global_connect
puts "place: $spares spare cells beside [llength [bank_srams]] arbiters and [dict size $port_heads] gather ports"

# Held room for the late change
# Free rows are held beside each bank's arbiter, each gather port's head clock gate and, for
# the order logic that reads all four ports, at the middle of the four gates. The gate takes
# the head's load, on which the late change's flag selects; a port's head registers can stand
# on both sides of a pair of bank rows, with their middle over the SRAMs. A hard
# blockage keeps the frozen cells out, and routing blockages keep Metal1 and Metal2 free
# over it, so the change's cells can be placed there without shorts and their pins reached.
# Each room is also a region named after its place (held_bank3, held_port1, held_order),
# listed with its size in held_rooms.txt for the ECO stage. A room is centred on its logic
# where the rows are free and is otherwise moved by rows and half widths to the nearest free
# place; detailed placement then moves the cells that it covers.
set row_height 3.78
set site_width 0.48
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlap_area {box x1 y1 x2 y2} {
  lassign $box a b c d
  return [expr {max(0.0, double(min($c, $x2) - max($a, $x1))) * max(0.0, double(min($d, $y2) - max($b, $y1)))}]
}

# A room is free when rows cover it whole and no hard blockage or macro overlaps it.
proc room_free {x1 y1 x2 y2} {
  set covered 0.0
  foreach row $::row_boxes {
    set covered [expr {$covered + [overlap_area $row $x1 $y1 $x2 $y2]}]
  }
  if {$covered < 0.999 * double($x2 - $x1) * ($y2 - $y1)} {
    return 0
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {[overlap_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x1 $y1 $x2 $y2] > 0} {
      return 0
    }
  }
  foreach box $::macro_boxes {
    if {[overlap_area $box $x1 $y1 $x2 $y2] > 0} {
      return 0
    }
  }
  return 1
}

set room_file [open $stage_dir/held_rooms.txt w]
puts $room_file "# room x1 y1 x2 y2 (um) cell area held (um2)"
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]

proc hold_room {name kind center} {
  global block units row_height site_width held_rooms held_room_use room_file metal1 metal2
  set setting [dict get $held_rooms $kind]
  set height [expr {[dict get $setting rows] * $row_height}]
  set width [expr {ceil([dict get $setting added] / $held_room_use / $height / $site_width) * $site_width}]
  set core [$block getCoreArea]
  set row_step [expr {round($row_height * $units)}]
  set site_step [expr {round($site_width * $units)}]
  lassign $center x y
  set x0 [expr {[$core xMin] + round(($x - $width * $units / 2 - [$core xMin]) / $site_step) * $site_step}]
  set y0 [expr {[$core yMin] + round(($y - $height * $units / 2 - [$core yMin]) / $row_step) * $row_step}]
  set dx [expr {round($width * $units)}]
  set dy [expr {round($height * $units)}]
  set offsets {}
  for {set halves -8} {$halves <= 8} {incr halves} {
    for {set rows -72} {$rows <= 72} {incr rows} {
      set ox [expr {$halves * $dx / 2 / $site_step * $site_step}]
      set oy [expr {$rows * $row_step}]
      lappend offsets [list [expr {abs($ox) + abs($oy)}] $ox $oy]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
  foreach offset $offsets {
    lassign $offset distance ox oy
    set x1 [expr {$x0 + $ox}]
    set y1 [expr {$y0 + $oy}]
    if {[room_free $x1 $y1 [expr {$x1 + $dx}] [expr {$y1 + $dy}]]} {
      set x2 [expr {$x1 + $dx}]
      set y2 [expr {$y1 + $dy}]
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
      odb::dbObstruction_create $block $metal1 $x1 $y1 $x2 $y2
      odb::dbObstruction_create $block $metal2 $x1 $y1 $x2 $y2
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region $x1 $y1 $x2 $y2
      $region setRegionType SUGGESTED
      puts $room_file [format "%s %.2f %.2f %.2f %.2f %d" $name [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
        [expr {double($x2) / $units}] [expr {double($y2) / $units}] [dict get $setting added]]
      return
    }
  }
  error "place: no free rows for $name near [format {%.1f %.1f} [expr {double($x) / $units}] [expr {double($y) / $units}]]"
}

foreach sram [bank_srams] {
  regexp {(\d+)\D*$} [$sram getName] -> bank
  set arbiter {}
  foreach inst [$block getInsts] {
    if {[string first [arbiter_prefix $bank] [plain_name $inst]] == 0} {
      lappend arbiter $inst
    }
  }
  if {[llength $arbiter] == 0} {
    error "place: no cells under [arbiter_prefix $bank]"
  }
  hold_room held_bank$bank bank [centroid $arbiter]
}
set head_gates {}
dict for {port heads} $port_heads {
  set gate [$block findInst "u_bank_field.g_port\\\[$port\\\].u_port.u_head_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "place: no head clock gate in gather port $port"
  }
  lappend head_gates $gate
  hold_room held_port$port port [inst_center $gate]
}
hold_room held_order order [centroid $head_gates]
close $room_file
puts "place: [expr {[dict size $port_heads] + [llength [bank_srams]] + 1}] rooms held for the late change"

# Scan chains
# Stitched by location now that the flops, spares included, have places. The open areas
# split at the middle of each pair of bank rows.
set rows {}
foreach sram [bank_srams] {
  set box [$sram getBBox]
  lappend rows [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
}
set rows [lsort -real -index 0 $rows]
set south_split [expr {([lindex $rows 0 0] + [lindex $rows 7 1]) / 2}]
set north_split [expr {([lindex $rows 8 0] + [lindex $rows 15 1]) / 2}]
set split [dict create north [list $north_split 1e9] middle [list $south_split $north_split] \
  south [list -1e9 $south_split] all {-1e9 1e9}]
set regions {}
dict for {clock groups} $scan_chains {
  dict set regions $clock [lmap {name numbers} $groups { list {*}[dict get $split $name] $numbers }]
}
stitch_clock_chains $regions $port_buffer $stage_dir/scan_chains.txt

# Port buffers
# Every switching port gets a buffer of its own; clocks get theirs after the tree.
buffer_ports -buffer_cell $port_buffer
# buffer_ports leaves out inputs under case analysis, which switch in the other mode.
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_port
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] != 1 || ![string match sg13g2_buf_* [lindex $cells 0]]} {
    lappend unbuffered [$bterm getName]
  }
}
puts "place: [llength $unbuffered] ports without a buffer of their own: $unbuffered"

# Repair and legal places
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]
detailed_placement
optimize_mirroring
check_placement -verbose

# Global route
# Judged here, before the clock tree, for the channel heights and the column gaps.
set_route_adjustments
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt {*}[tool_options global_route]
estimate_parasitics -global_routing

save_stage place
