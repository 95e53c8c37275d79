# Top placement: room at the arbiters, global placement, scan chains, spares, repair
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
# spare cells placed there now and the cells of a later arbiter change find room.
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

# Scan chains
# Stitched by location now that the flops have places. The open areas split at the middle
# of each pair of bank rows.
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

# Spare cells
# Each bank gets a few gates and two flops beside its arbiter, for a metal change there.
# Inputs are tied, one tie cell for each spare so no tie net spreads, and the gates are
# kept by dont_touch. The flops stay free, or the tree builder stops on them; they hang
# on the core clock and are held in reset.
set spare_gates {sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2}
set spare_flops 2
set spare_flop_master sg13g2_dfrbpq_1
set clock_net [[$block findBTerm clk] getNet]

proc tie_input {inst pin master port} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]_tie_$pin"]
  set net [odb::dbNet_create $block "[$inst getName]_$pin"]
  [$tie findITerm $port] connect $net
  [$inst findITerm $pin] connect $net
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
}

proc arbiter_center {sram} {
  set xs {}
  set ys {}
  foreach iterm [read_port_pins $sram] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [inst_center [$driver getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set spares 0
foreach sram [bank_srams] {
  regexp {(\d+)\D*$} [$sram getName] -> bank
  lassign [arbiter_center $sram] x y
  set members {}
  dict for {master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_bank${bank}_${master}_$index"]
      lappend members $inst
    }
  }
  for {set index 0} {$index < $spare_flops} {incr index} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop_master] "spare_bank${bank}_flop_$index"]
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        tie_input $inst $pin {*}$tie_low
      }
    }
    if {[$inst getMaster] ne [[ord::get_db] findMaster $spare_flop_master]} {
      $inst setDoNotTouch 1
    }
    incr spares
  }
}
global_connect
puts "place: $spares spare cells beside [llength [bank_srams]] arbiters"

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
