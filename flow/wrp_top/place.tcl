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
