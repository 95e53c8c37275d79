# Top power grid: TopMetal2 east-west, TopMetal1 north-south, Metal5 over the SRAMs
source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# Supply nets
# The SRAMs' array supply VDDARRAY! is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 strap offset
# A strap that ends over a macro's side lands its via on a sliver of the macro grid's
# Metal5, below the least cut. The offset is the one, on the site grid, that keeps every
# strap farthest from the sides of the SRAMs and lanes.
set block [ord::get_db_block]
set units [$block getDefUnits]
set core_x [expr {double([[$block getCoreArea] xMin]) / $units}]
set core_width [expr {double([[$block getCoreArea] dx]) / $units}]
set sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sides [expr {double([$box xMin]) / $units - $core_x}] [expr {double([$box xMax]) / $units - $core_x}]
  }
}
set tm1_pitch [dict get $grid_tm1 pitch]
set tm1_width [dict get $grid_tm1 width]
set best_clearance -1
for {set offset 0.0} {$offset < $tm1_pitch / 2} {set offset [expr {$offset + 0.48}]} {
  set clearance 1e9
  for {set x $offset} {$x < $core_width} {set x [expr {$x + $tm1_pitch / 2}]} {
    foreach side $sides {
      set clearance [expr {min($clearance, abs($x + $tm1_width / 2 - $side) - $tm1_width / 2)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    dict set grid_tm1 offset $offset
  }
}
puts [format "pdn: TopMetal1 straps at offset %.2f um, %.2f um clear of every macro side" \
  [dict get $grid_tm1 offset] $best_clearance]

# Core grid
# TopMetal2 straps stay at or under 5 um, so the kit's wide-line spacing (TM2.bR) never
# applies, not to the straps and not to signal wires beside them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $grid_tm1 width] -pitch [dict get $grid_tm1 pitch] \
  -offset [dict get $grid_tm1 offset]
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $grid_tm2 width] -pitch [dict get $grid_tm2 pitch] \
  -offset [dict get $grid_tm2 offset] -extend_to_boundary
add_pdn_stripe -grid core -layer Metal4 -width [dict get $grid_m4 width] -pitch [dict get $grid_m4 pitch] \
  -offset [dict get $grid_m4 offset]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Metal5 straps cross the Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and meet the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $grid_m5 width] -pitch [dict get $grid_m5 pitch] \
  -offset [dict get $grid_m5 offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes
# A lane brings its supply on TopMetal1 pins; the top's TopMetal2 straps only land on them.
define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# Column gaps and lane pins
# The Metal4 straps stop at the column gaps of the bank rows, so every Metal4 track there is
# left to the wires that cross the rows, and half a micron short of the first rail in front
# of each lane's pin edge, whose pins may be on Metal4. No rail runs in a gap, so nothing
# hangs on them there. The slivers left between rows that stand back to back go too, with
# the vias that joined the straps to TopMetal2 in the gaps.
set gaps {}
set clear {}
set columns {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict lappend columns [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  } elseif {[[$inst getMaster] getName] eq $lane_master} {
    set depth [expr {int((3.78 - 0.5) * $units)}]
    if {[$inst getOrient] eq "MX"} {
      lappend clear [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
      lappend clear [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
  }
}
dict for {bottom row} $columns {
  set row [lsort -integer -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lappend gaps [list [lindex $row [expr {$index - 1}] 1] $bottom [lindex $row $index 0] [lindex $row $index 2]]
  }
}
lappend clear {*}$gaps
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set pad [expr {![$box isVia] && [$box getTechLayer] ne $metal4 && [$box getDX] < 10 * $units && [$box getDY] < 10 * $units}]
      if {[$box isVia] || $pad} {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
        } else {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach region $gaps {
          lassign $region x1 y1 x2 y2
          if {$x > $x1 && $x < $x2 && $y > $y1 - 2 * $units && $y < $y2 + 2 * $units} {
            odb::dbSBox_destroy $box
            break
          }
        }
        continue
      }
      if {[$box getTechLayer] ne $metal4} continue
      set pieces [list [list [$box yMin] [$box yMax]]]
      foreach region $clear {
        lassign $region x1 y1 x2 y2
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        set kept {}
        foreach piece $pieces {
          lassign $piece low high
          if {$high <= $y1 || $low >= $y2} {
            lappend kept $piece
            continue
          }
          if {$low < $y1} {
            lappend kept [list $low $y1]
          }
          if {$high > $y2} {
            lappend kept [list $y2 $high]
          }
        }
        set pieces $kept
      }
      if {$pieces eq [list [list [$box yMin] [$box yMax]]]} continue
      set pieces [lmap piece $pieces { expr {[lindex $piece 1] - [lindex $piece 0] > 10 * $units ? $piece : [continue]} }]
      lassign [list [$box xMin] [$box xMax] [$box getWireShapeType]] x1 x2 shape
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $metal4 $x1 [lindex $piece 0] $x2 [lindex $piece 1] $shape
      }
      incr trimmed
    }
  }
}
puts "pdn: $trimmed Metal4 straps cut back from [llength $clear] column gaps and lane pin edges"

# Feed points
# Each TopMetal2 strap end on the west and east edges becomes a pin of its net, so the grid
# is fed where the package would feed it and nowhere else.
set feed_length [expr {int(2 * [dict get $grid_tm2 width] * [$block getDefUnits])}]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      foreach {edge x1 x2} [list west [$die xMin] [expr {[$die xMin] + $feed_length}] \
                                 east [expr {[$die xMax] - $feed_length}] [$die xMax]] {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer $x1 [$box yMin] $x2 [$box yMax]
          $pin setPlacementStatus FIRM
          incr feeds
        }
      }
    }
  }
  puts "pdn: $net_name fed at $feeds TopMetal2 strap ends"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
