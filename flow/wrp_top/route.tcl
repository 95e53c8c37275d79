# Top routing: global route and repair, antennas, fill, detailed route
source [file join [file dirname [info script]] setup.tcl]

open_stage clock
set stage_dir [file join $build_dir route]
file mkdir $stage_dir

# Lane diodes
# The lanes' abstract carries no antenna values that the checks can trust, so a wire across
# a lane's edge is protected here: a diode beside each lane input and beside each gate that
# a lane drives. Run again after repair, it adds diodes only for new pins.
proc add_lane_diodes {} {
  global antenna_diode lane_master
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set targets {}
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $antenna_diode} {
            lappend targets $load
          }
        }
      } else {
        continue
      }
      foreach target $targets {
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near 0
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] ne $antenna_diode} continue
          lassign [[$other getInst] getLocation] dx dy
          if {abs($dx - $x) + abs($dy - $y) < 20 * $units} {
            set near 1
            break
          }
        }
        if {$near} continue
        set diode [odb::dbInst_create $block $diode_master "lane_diode_[$net getId]_$added"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr added
      }
    }
  }
  global_connect
  puts "route: $added diodes beside lane pins and the gates that lanes drive"
}

add_lane_diodes
detailed_placement
check_placement

# Global route
# Overflow is counted against the capacity that set_route_adjustments leaves, which keeps
# two thirds of Metal2 for pin access everywhere, the column gaps too, where no cell
# stands. The route therefore goes on with overflow, and the detailed router judges it.
set_route_adjustments
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on global routes
# Limits keep a tenth in hand for the detailed routes and the diodes added below.
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.1
add_lane_diodes
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [slack_figures] setup tns hold
puts [format "route: global routes give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
if {$setup < -0.39} {
  error "route: setup misses by [format %.3f [expr {-$setup}]] ns, too far for detailed routing"
}

# Antennas
# Diodes alone on global routes: the bridges that the repair otherwise counts on here were
# not in the detailed routes, which kept most of the violations.
repair_antennas $antenna_diode -diode_only -ratio_margin 30
detailed_placement
check_placement
puts "route: [check_antennas] antenna violations left on global routes"

# Fill
# Filler cells go in before detailed routing; placed after it they break spacing.
filler_placement $fill_cells
global_connect

# Detailed route
set route_options [list -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
  {*}[tool_options detailed_route]]
detailed_route {*}$route_options

# Antennas on detailed routes
# Fillers make way for the diodes, and the touched nets are routed again. A round takes
# seconds, and the first leaves a few nets for the next.
set violations [check_antennas]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin 30
  detailed_placement
  check_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
  set violations [check_antennas]
}
puts "route: $violations antenna violations after detailed routing"

save_stage route
