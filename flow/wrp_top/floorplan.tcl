# Top floorplan: lanes north and south, bank field in the middle, pins by interface
source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_timing_views
read_verilog $netlist_file
link_design $design
read_constraints

set block [ord::get_db_block]
set units [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# Kept nets
# Synthesis keeps the nets that the late change edits under their names (kept_nets.tcl), and
# builds each bank's arbiter apart under its instance name. Repair rebuilds logic and removes
# buffers, which would take those names and borders away, so the arbiters' cells and the
# gate that drives each kept net stay as synthesis left them (registers keep their names in
# any case). Their nets may still be buffered, which keeps the driver's net and its name.
set net_names {}
foreach net [$block getNets] {
  dict set net_names [string map {\\ {}} [$net getName]] $net
}
set missing {}
set kept_cells 0
dict for {group names} [kept_nets] {
  foreach name $names {
    if {![dict exists $net_names $name]} {
      lappend missing $name
      continue
    }
    set driver [[dict get $net_names $name] getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
      [$driver getInst] setDoNotTouch 1
      incr kept_cells
    }
  }
}
if {[llength $missing] > 0} {
  error "floorplan: [llength $missing] kept nets are missing from the netlist, such as [lrange $missing 0 2]"
}
for {set bank 0} {$bank < $kept_banks} {incr bank} {
  foreach inst [$block getInsts] {
    if {[string first [arbiter_prefix $bank] [string map {\\ {}} [$inst getName]]] == 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept_cells
    }
  }
}
puts "floorplan: every kept net found, $kept_cells drivers and arbiter cells kept as they are"

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Macros and lanes
# Found by master; a bank's number and a line buffer's are the last index in the name.
proc last_index {name} {
  if {![regexp {(\d+)\D*$} $name -> index]} {
    error "floorplan: no index in instance name $name"
  }
  return [scan $index %d]
}

set banks {}
set line_buffers {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $sram_master} {
    if {[regexp {line} $name]} {
      dict set line_buffers [last_index $name] $inst
    } else {
      dict set banks [last_index $name] $inst
    }
  } elseif {$master eq $lane_master} {
    if {![regexp {lane\D*(\d+)} $name -> index]} {
      error "floorplan: no lane number in $name"
    }
    dict set lanes $index $inst
  }
}
set bank_numbers {}
for {set index 0} {$index < 16} {incr index} {
  lappend bank_numbers $index
}
if {[lsort -integer [dict keys $banks]] ne $bank_numbers ||
    [lsort -integer [dict keys $line_buffers]] ne {0 1} ||
    [lsort -integer [dict keys $lanes]] ne {0 1 2 3}} {
  error "floorplan: expected banks 0 to 15, line buffers 0 and 1 and lanes 0 to 3, found\
    banks [dict keys $banks], line buffers [dict keys $line_buffers], lanes [dict keys $lanes]"
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]

# Wires across a macro row
# Between two channels a wire crosses a row of banks on TopMetal1 above the macros or in a
# column gap on Metal2 and Metal4. The count per band is that of the lane ports on the far
# side (requests, returns, pixels, mesh access, line control), the other lanes' requests,
# the read data of the band's four banks on their way to the crossbar, and the writer's bus.
proc pin_bits {master pattern} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [string match $pattern [$mterm getName]]} {
      incr count
    }
  }
  return $count
}

set lane_ports 0
foreach group {gq_* gr_* px_* cfg_* ln_*} {
  set bits [pin_bits $lane $group]
  dict set port_bits $group $bits
  incr lane_ports $bits
}
set read_data [pin_bits $sram B_DOUT*]
set writer_bus [expr {[pin_bits $sram A_DIN*] + [pin_bits $sram A_ADDR*] + 4 + 1}]
set band_wires [expr {2 * $lane_ports + 2 * [dict get $port_bits gq_*] + 4 * $read_data + $writer_bus}]

# Tracks
# TopMetal1 is drawn at its width plus spacing; the kit's pitch would put wires closer
# than the spacing rule allows. Straps of the grid take their width plus a spacing and a
# wire on each side. In a gap, Metal2 and Metal4 count at the share that global routing
# leaves them (set_route_adjustments). The first global route crossed a band about 1.15
# times for each net that crosses it, so the count is taken at 70% use.
proc layer_value {name what} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [microns [$layer get$what]]
}

set tm1_pitch [expr {[layer_value TopMetal1 Width] + [layer_value TopMetal1 Spacing]}]
set strap_tracks [expr {([dict get $grid_tm1 width] + 2 * [layer_value TopMetal1 Spacing] + [layer_value TopMetal1 Width]) / $tm1_pitch}]
set tm1_share [expr {1.0 - 2 * $strap_tracks * $tm1_pitch / [dict get $grid_tm1 pitch]}]
set gap_layers {Metal2 0.35 Metal4 0.85}
set route_use 0.7
set over_macros [expr {$tm1_share * 4 * $sram_width / $tm1_pitch}]
set per_gap_um [expr {$tm1_share / $tm1_pitch}]
dict for {name share} $gap_layers {
  set per_gap_um [expr {$per_gap_um + $share / [layer_value $name Pitch]}]
}
set column_gap [expr {($band_wires / $route_use - $over_macros) / (3 * $per_gap_um)}]
set column_gap [snap [expr {max($column_gap, 10.0)}] $site_width]
puts [format "floorplan: %d wires cross each band, %.0f TopMetal1 tracks over the banks, %.2f tracks per um of gap, column gap %.2f um" \
  $band_wires $over_macros $per_gap_um $column_gap]

# Outline
# x from the west core edge: four columns of banks; the lane rows sit centred above and below.
# y from the south core edge, in rows: lanes 2 and 3, channel L, banks 12-15 and 8-11 back
# to back, channel M2, line buffers, channel M1, banks 4-7 and 0-3 back to back, channel U,
# lanes 0 and 1. Channel heights come from the global route's congestion map.
set channel_height {U 52.92 M1 37.8 M2 45.36 L 60.48}
set lane_channel 20.16
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

set column_pitch [snap [expr {$sram_width + $column_gap}] $site_width]
set core_width [snap [expr {3 * $column_pitch + $sram_width}] $site_width]
set sram_rows [snap $sram_height $row_height]

set y 0.0
dict set band lane_south $y
set y [expr {[snap $lane_height $row_height] + [snap [dict get $channel_height L] $row_height]}]
dict set band row5 $y
set y [expr {$y + $sram_rows}]
dict set band row4 $y
set y [expr {$y + $sram_rows + [snap [dict get $channel_height M2] $row_height]}]
dict set band row3 $y
set y [expr {$y + $sram_rows + [snap [dict get $channel_height M1] $row_height]}]
dict set band row2 $y
set y [expr {$y + $sram_rows}]
dict set band row1 $y
set y [expr {$y + $sram_rows + [snap [dict get $channel_height U] $row_height]}]
dict set band lane_north $y
set core_height [expr {$y + [snap $lane_height $row_height]}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set lane_row_width [expr {2 * [snap $lane_width $site_width] + $lane_channel}]
if {$lane_row_width > $core_width} {
  error "floorplan: two lanes and their channel ($lane_row_width um) are wider than the bank field ($core_width um)"
}
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2, aspect %.3f, lanes %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
  $lane_width $lane_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks
make_tracks TopMetal1 -x_pitch $tm1_pitch -x_offset [expr {$tm1_pitch / 2}] -y_pitch $tm1_pitch -y_offset [expr {$tm1_pitch / 2}]
set_layer_settings

# Placement of macros and lanes
# Positions are whole sites and rows from the core's corner, so on the manufacturing grid.
# MX turns an SRAM's pins (its south edge in R0) to face north.
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [expr {$::margin_x + $x}] [expr {$::margin_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set bank_rows {
  row1 {orientation MX banks {0 1 2 3}}
  row2 {orientation R0 banks {4 5 6 7}}
  row4 {orientation MX banks {8 9 10 11}}
  row5 {orientation R0 banks {12 13 14 15}}
}
dict for {row setting} $bank_rows {
  set column 0
  foreach index [dict get $setting banks] {
    place_fixed [dict get $banks $index] [expr {$column * $column_pitch}] [dict get $band $row] [dict get $setting orientation]
    incr column
  }
}
foreach index {0 1} {
  place_fixed [dict get $line_buffers $index] [expr {(2 + $index) * $column_pitch}] [dict get $band row3] R0
}

set lane_west [snap [expr {($core_width - $lane_row_width) / 2}] $site_width]
set lane_east [expr {$lane_west + [snap $lane_width $site_width] + $lane_channel}]
place_fixed [dict get $lanes 0] $lane_west [dict get $band lane_north] R0
place_fixed [dict get $lanes 1] $lane_east [dict get $band lane_north] R0
place_fixed [dict get $lanes 2] $lane_west [dict get $band lane_south] MX
place_fixed [dict get $lanes 3] $lane_east [dict get $band lane_south] MX

# Keep-outs
# The rows that touch a macro go, so no rail runs over its Metal1 obstruction, and so do the
# pieces left in the column gaps and between the lanes, which carry wires only. Cells keep
# off one more row in front of each pin edge, so the pins have room to reach Metal3, and
# off the column gaps and the channel between the lanes, which carry wires only.
#
# The SRAM's NWell fills its outline (0.225 um past its south edge), and the decks count it
# as a well of its own net, with a buried layer 1 um inside it. A cell's NWell reaches 0.3 um
# past its sides and 0.39 um past its row, so rows stop 5 sites short of a macro's side and
# 2.52 um short of its top or bottom: 1.8 um of PWell stays between the wells (NW.b1),
# which also keeps the buried layer 2.2 um from the cells' NWell (NBL.d).
set well_halo_x [expr {5 * $site_width}]
set well_halo_y 2.52
cut_rows -halo_width_x $well_halo_x -halo_width_y $well_halo_y -row_min_width [expr {$column_gap + 1.0}]

set pin_halo [expr {2 * $row_height}]
proc keep_out {x1 y1 x2 y2} {
  create_blockage -region [list [expr {$::margin_x + $x1}] [expr {$::margin_y + $y1}] \
    [expr {$::margin_x + $x2}] [expr {$::margin_y + $y2}]]
}

foreach inst [concat [dict values $banks] [dict values $line_buffers] [dict values $lanes]] {
  set box [$inst getBBox]
  set x1 [expr {[microns [$box xMin]] - $margin_x}]
  set x2 [expr {[microns [$box xMax]] - $margin_x}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[microns [$box yMax]] - $margin_y}]
    keep_out $x1 $y1 $x2 [expr {$y1 + $pin_halo}]
  } else {
    set y2 [expr {[microns [$box yMin]] - $margin_y}]
    keep_out $x1 [expr {$y2 - $pin_halo}] $x2 $y2
  }
}

for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$column * $column_pitch + $sram_width}]
  set x2 [expr {($column + 1) * $column_pitch}]
  keep_out $x1 [dict get $band row2] $x2 [expr {[dict get $band row1] + $sram_height}]
  keep_out $x1 [dict get $band row5] $x2 [expr {[dict get $band row4] + $sram_height}]
}
keep_out [expr {2 * $column_pitch + $sram_width}] [dict get $band row3] [expr {3 * $column_pitch}] \
  [expr {[dict get $band row3] + $sram_height}]
set lane_gap_x [expr {$lane_west + [snap $lane_width $site_width]}]
keep_out $lane_gap_x 0 $lane_east [expr {[dict get $band lane_south] + $lane_height}]
keep_out $lane_gap_x [dict get $band lane_north] $lane_east $core_height

# Tie cells
# One tie cell per load, so the SRAMs' tied BIST pins do not share long nets.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Pins
# A group is centred at a height (west and east edges, on Metal3) or at an x (north edge,
# alternating Metal2 and Metal4), in the given order. Video in, the core clock and the scan
# controls enter on the west beside the writer, video out leaves on the east beside the
# merge, and the register port and the MCU clock sit on the north edge in the margin west of
# lane 0. Each lane's chain ports face its own channel, and each core chain starts on the
# west and ends on the east at the band it is stitched in.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

proc place_pin_group {edge center names} {
  set count [llength $names]
  if {$edge eq "north"} {
    set step $::site_width
  } else {
    set step [expr {2 * 0.42}]
  }
  set start [expr {$center - ($count - 1) * $step / 2}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $along] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list $::die_width $along] -force_to_die_boundary }
      north {
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        place_pin -pin_name $name -layer $layer -location [list $along $::die_height] -force_to_die_boundary
      }
    }
    incr index
  }
}

proc band_middle {bottom top} {
  return [expr {$::margin_y + ($bottom + $top) / 2}]
}

set row3_middle [band_middle [dict get $band row3] [expr {[dict get $band row3] + $sram_height}]]
set m2_middle [band_middle [expr {[dict get $band row4] + $sram_height}] [dict get $band row3]]
set m1_middle [band_middle [expr {[dict get $band row3] + $sram_height}] [dict get $band row2]]
set u_middle [band_middle [expr {[dict get $band row1] + $sram_height}] [dict get $band lane_north]]
set l_middle [band_middle [expr {[dict get $band lane_south] + $lane_height}] [dict get $band row5]]
set north_middle [band_middle [dict get $band lane_north] $core_height]
set south_middle [band_middle 0 $lane_height]
set west_margin [expr {$margin_x + $lane_west / 2}]

place_pin_group west $row3_middle [ports {vin_valid vin_sof vin_eol vin_data* clk rst_n scan_en scan_mode}]
place_pin_group east $m2_middle [ports {vout_valid vout_ready vout_sof vout_eol vout_data*}]
place_pin_group north $west_margin [ports {mcu_clk mcu_rst_n reg_* scan_in[15] scan_out[15]}]

place_pin_group west [expr {$u_middle - 10}] [ports {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}]
place_pin_group east [expr {$u_middle - 10}] [ports {scan_in[2] scan_in[3] scan_out[2] scan_out[3]}]
place_pin_group west [expr {$l_middle + 10}] [ports {scan_in[4] scan_in[5] scan_out[4] scan_out[5]}]
place_pin_group east [expr {$l_middle + 10}] [ports {scan_in[6] scan_in[7] scan_out[6] scan_out[7]}]

set chain_west [list $north_middle [expr {$u_middle + 10}] $m1_middle [expr {$row3_middle - 30}] \
  $m2_middle [expr {$l_middle - 10}] $south_middle]
set chain_east [list $north_middle [expr {$u_middle + 10}] [expr {$m1_middle + 10}] [expr {$m1_middle - 10}] \
  [expr {$m2_middle + 18}] [expr {$l_middle - 10}] $south_middle]
foreach chain [concat {*}[dict values [dict get $scan_chains clk]]] west $chain_west east $chain_east {
  place_pin_group west $west [list "scan_in\[$chain\]"]
  place_pin_group east $east [list "scan_out\[$chain\]"]
}

# Scan flops
# Swapped now: on IHP the swap must come before the power grid. The chains are stitched
# after global placement, when the flops have places.
swap_scan_flops scan_en

save_stage floorplan
