# Lane floorplan: outline from the netlist, mesh SRAM on the north edge, pins on the south edge
source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_timing_views
read_verilog $netlist_file
link_design $design
read_constraints

# Tie cells
# One tie cell per load, so tied pins (the SRAM's BIST inputs, the resets of flops
# without one) share no long net. They count in the outline.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Outline
# The core holds the cells and the mesh SRAM at 66%. Flops count at their scan twin's
# area, because they are swapped below, before any cell is placed.
set utilization 0.66
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set block [ord::get_db_block]
set units [$block getDefUnits]

set mesh {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend mesh $inst
  }
}
if {[llength $mesh] != 1} {
  error "floorplan: expected one mesh SRAM, found [llength $mesh]"
}
set mesh [lindex $mesh 0]
set mesh_width [expr {double([[$mesh getMaster] getWidth]) / $units}]
set mesh_height [expr {double([[$mesh getMaster] getHeight]) / $units}]
set cell_area [scan_cell_area]
set core_area [expr {($cell_area + $mesh_width * $mesh_height) / $utilization}]

# The lane's height sets both lane bands of the top, whose outline has no room for
# another row, so the core keeps 141 rows (532.98 um) and its width follows the cells
# at 66%, rounded up to whole sites.
set rows 141
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set halo_pin_edge 12.0
set halo_side 6.0
if {$core_width < $mesh_width + 2 * $halo_side} {
  error "floorplan: core of $core_width um is narrower than the mesh SRAM with its halo"
}
puts [format "floorplan: cells %.0f um2, SRAM %.0f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area [expr {$mesh_width * $mesh_height}] $core_width $core_height $rows $die_width $die_height \
  [expr {100 * ($cell_area + $mesh_width * $mesh_height) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks
set_layer_settings

# Mesh SRAM
# Centered on the north edge of the core, pins (its south edge) facing the logic. The
# x position is a whole number of sites, so it is on the manufacturing grid.
set mesh_x [expr {$margin_x + round(($core_width - $mesh_width) / 2 / $site_width) * $site_width}]
set mesh_y [expr {$margin_y + $core_height - $mesh_height}]
place_macro -macro_name [$mesh getName] -location [list $mesh_x $mesh_y] -orientation R0 -exact
$mesh setPlacementStatus FIRM

# Rows under the SRAM go, with a wider halo on its pin edge so its pins keep room for wires.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# Pins
# All signal pins on the south edge, which faces the banks, in the order of the data
# flow: requests, returns, pixels, mesh access, line control, clock and reset, scan.
set pin_groups {
  gq_*
  gr_*
  px_*
  cfg_*
  ln_*
  {clk rst_n lane_id*}
  scan_*
}
set corner_space 10.0
set group_gap 8.0
set groups {}
set pin_total 0
foreach patterns $pin_groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  lappend groups $names
  incr pin_total [llength $names]
}
set edge_length [expr {$die_width - 2 * $corner_space - $group_gap * ([llength $groups] - 1)}]
set start $corner_space
foreach names $groups {
  set length [expr {$edge_length * [llength $names] / $pin_total}]
  set_io_pin_constraint -pin_names $names -region "bottom:$start-[expr {$start + $length}]"
  set_io_pin_constraint -pin_names $names -group -order
  set start [expr {$start + $length + $group_gap}]
}

# Pins of a group share one layer and stand 2.4 um apart, so each group fills most of its
# stretch of the edge, which is in proportion to its size. Each runs 2.52 um into the die,
# past the pin band below.
set_pin_length -ver_length 2.52
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2.4

# Pin band
# The lane's wires stay out of the outer 1.26 um of the south edge and join their pins
# above it, so the top finds the outer end of every pin free for a via or a jog. Wires
# that joined on the first track covered the pins from 0.32 um, too close for a top wire
# that turned inside one. Each pin keeps an opening of one spacing either side, because a
# pin under an obstruction counts as a short.
set pin_band 1.26
set tech [[ord::get_db] getTech]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set space [expr {double([$layer getSpacing]) / $units}]
  set openings {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMin] == 0} {
          lappend openings [list [expr {double([$box xMin]) / $units - $space}] [expr {double([$box xMax]) / $units + $space}]]
        }
      }
    }
  }
  set left 0.0
  foreach opening [lsort -real -index 0 $openings] {
    lassign $opening begin end
    if {$begin > $left} {
      create_obstruction -region [list $left 0 $begin $pin_band] -layer $layer_name
    }
    set left [expr {max($left, $end)}]
  }
  create_obstruction -region [list $left 0 $die_width $pin_band] -layer $layer_name
}

# Scan flops
# Swapped now: on IHP the swap must come before the power grid. The chains are
# stitched after the first global placement, when flops have places.
swap_scan_flops scan_en

save_stage floorplan
