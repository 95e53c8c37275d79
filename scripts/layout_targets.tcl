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
