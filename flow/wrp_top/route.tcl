# Top routing: global route and repair, antennas, fill, detailed route
source [file join [file dirname [info script]] setup.tcl]

open_stage clock
set stage_dir [file join $build_dir route]
file mkdir $stage_dir

# Diodes at block edges
# The lanes' abstract carries no antenna values that the checks can trust, so a wire across
# a lane's edge is protected here: a diode beside each lane input and beside each gate that
# a lane drives. An SRAM input whose driver stands over 50 um away gets one too. Its gate is
# 0.2 um2, so a few hundred microns of wire break the ratio, and the router's own repair
# finds no row for a diode in the two-row keep-out before the pin edge. Run again after
# repair, this adds diodes only for new pins.
set sram_diode_reach 50.0
set edge_diodes 0

proc diode_beside {net target} {
  global antenna_diode
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $antenna_diode} continue
    lassign [[$other getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) < 20 * $units} {
      return 0
    }
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] "edge_diode_[incr ::edge_diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return 1
}

proc add_edge_diodes {} {
  global antenna_diode lane_master sram_master sram_diode_reach
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set lane_diodes 0
  set sram_diodes 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $lane_master $sram_master]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$master eq $sram_master} {
        set driver [$net getFirstOutput]
        if {![$iterm isInputSignal] || $driver eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $sram_diode_reach * $units} {
          incr sram_diodes [diode_beside $net $iterm]
        }
      } elseif {[$iterm isInputSignal]} {
        incr lane_diodes [diode_beside $net $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$load_master isBlock] && [$load_master getName] ne $antenna_diode} {
            incr lane_diodes [diode_beside $net $load]
          }
        }
      }
    }
  }
  global_connect
  puts "route: $lane_diodes diodes beside lane pins and the gates that lanes drive, $sram_diodes beside far-driven SRAM inputs"
}

add_edge_diodes
detailed_placement
check_placement

# Buffer chains
# Repair can't put a buffer over an SRAM, so a buffer that it adds on a wire across a bank row
# is legalized beside the one before, and each later repair adds another: bank 0's read
# address crossed two bank rows behind 17 such buffers within 100 um (3.3 ns, run 027). Before
# each repair, a buffer put in by repair whose input comes from another buffer within
# chain_reach, and feeds nothing else, is taken out, so the repair sizes or buffers the net
# anew. Kept nets and clock nets stay.
set chain_reach 30.0

proc collapse_buffer_chains {} {
  global chain_reach
  set block [ord::get_db_block]
  set reach [expr {$chain_reach * [$block getDefUnits]}]
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^(load_slew|rebuffer|wire|fanout|split)[0-9]+$} [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}[lmap name $names { get_cells $name }]
  }
  puts "route: [llength $names] chained buffers taken out"
}

# Global route
# Overflow is counted against the capacity that set_route_adjustments leaves, which keeps
# two thirds of Metal2 for pin access everywhere, the column gaps too, where no cell
# stands. The route therefore goes on with overflow, and the detailed router judges it.
set_route_adjustments
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on global routes
# Limits keep a fifth in hand: the slow corner's wires carry 12% more capacitance at
# sign-off than the nominal rules give, and the detailed routes and diodes add more.
# Setup is repaired to the routed repair's margin of 0.3 ns. Repaired to zero here, the
# first layout of the second freeze reached detailed routing with the arbitration loop at
# +0.1 ns, and the routed repair, held at one unrepairable SRAM read, did not come back to it
# (the loop ended at +0.006 ns against the +0.25 ns asked at sign-off, run 023).
set route_setup_margin 0.3
global_route -start_incremental
collapse_buffer_chains
repair_design -cap_margin 20 -slew_margin 20
size_kept_cells 0
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 0.1
add_edge_diodes
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lassign [slack_figures] setup tns hold
puts [format "route: global routes give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]

# The diodes and legal places move cells, and the incremental route that follows can take a
# net the long way round a crowded channel (one at Q = 6 grew to 0.76 pF and missed by
# 1.87 ns). A miss then gets one more repair on the new routes. A shortfall against the
# margin alone does not: that repair's own new buffers take new routes too, and one left the
# arbitration loop at -0.634 ns where the first repair had left +0.080 (run 027). Where the
# layout tool can take a step back, a second repair that leaves setup worse is undone: one
# took a writer bus net round a crowded channel and went from -1.077 to -2.719 ns (run 028).
if {$setup < 0.0} {
  set first_figures [list $setup $tns $hold]
  run_tool_hook trial_begin
  global_route -start_incremental
  collapse_buffer_chains
  repair_design -cap_margin 20 -slew_margin 20
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [slack_figures] setup tns hold
  puts [format "route: global routes after a second repair give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
  set better [expr {$setup >= [lindex $first_figures 0]}]
  if {[run_tool_hook trial_end $better] && !$better} {
    lassign $first_figures setup tns hold
    puts "route: the second repair is taken back"
  }
}
# A miss on a few endpoints goes on to the repair on detailed routes below, which mended
# single long crossings of the bank field; a miss spread over many endpoints stops here.
if {$setup < -0.39 && ($setup < -1.2 || $tns < -5.0)} {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $stage_dir/global_route_misses.rpt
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

# Limits at each corner's spread
# Long nets of the writer's bus and of repair buffers came out over the SRAM pins' slew
# limit and the buffers' capacitance limit once routed. Repair on nominal wires leaves a net
# alone that is just under a limit there, though the slow corner's 12% more capacitance
# takes it over (a buf_1 on a 1.45 mm wire had 307 fF against 300 at sign-off), so slews and
# loads are judged on extracted wires with each corner's spread. The extraction takes each
# cut's resistance from the technology LEF.
remove_fillers
restore_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_corner_parasitics $stage_dir/routed.spef
global_route -start_incremental
collapse_buffer_chains
repair_design -cap_margin 5 -slew_margin 5
detailed_placement
global_route -end_incremental
detailed_route {*}$route_options

# Repair on detailed routes
# Hold into the SRAMs fell from 0.10 ns on global routes to 0.01 ns once routed (-0.025 ns
# at sign-off), and the limit repair above resizes cells on timed paths. Hold and setup are
# repaired last, on extracted wires, and routed again.
run_tool_hook routed_repair
filler_placement $fill_cells
global_connect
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

# Limits on the last routes
# The routed repair and the antenna rounds route nets again after the limit repair above,
# and one such route took a read address of bank 0 round its SRAM to the far edge (2.7 kohm,
# 0.27 pF): 0.88 ns at the pin against the limit of 0.60 ns, in this flow's own timing as at
# sign-off. The last routes are extracted and judged again, and a net over a limit is
# repaired and routed again until none is left, for three rounds at most. Repair does not
# cut such a routed net, and each round took that pin further over (1.01 ns), so an SRAM
# input within 5% of its limit gets a buffer of its own beside it, which leaves the long
# wire to a cell input with a limit of 2.5 ns. Sign-off read one pin 3% above this flow,
# just over its limit, so the margin is kept.
set sram_input_slew_limit {slow 0.5952 fast 0.38}
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "route: no slew read for [get_full_name $pin] at $corner"
  }
  return [expr {max($rise, $fall)}]
}

proc sram_pins_near_limit {margin} {
  global sram_master sram_input_slew_limit loaded_corners
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      # The SRAM's clock pins take no buffer: it would delay the clock that the read registers
      # need to lead them (a line buffer's B_CLK came 0.85 ns late behind one).
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach corner $loaded_corners {
        if {[pin_slew $pin $corner] > [dict get $sram_input_slew_limit $corner] * (1 - $margin / 100.0)} {
          lappend near $iterm
          break
        }
      }
    }
  }
  return $near
}

proc buffer_sram_pins {iterms} {
  set units [[ord::get_db_block] getDefUnits]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name sram_pin_buffer -net_name sram_pin_net
  }
}

# A round's repair sizes its new buffers on estimated wires, so it keeps a fifth in hand, as
# the repair on global routes does. At 5% the third round buffered port 3's head_stamp[9]
# (0.34 pF) with a buf_1 that came out at 306 fF against 300 at sign-off, with no round left
# (run 028).
set limit_round_margin 20
for {set round 0} {$round <= 3} {incr round} {
  remove_fillers
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/routed.spef
  read_corner_parasitics $stage_dir/routed.spef
  set over [limit_violations]
  set near [sram_pins_near_limit 5]
  puts "route: $over slew and load limits missed on the last routes, [llength $near] SRAM inputs within 5% of their slew limit"
  if {($over == 0 && [llength $near] == 0) || $round == 3} {
    break
  }
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/limits_round_$round.rpt
  global_route -start_incremental
  buffer_sram_pins $near
  collapse_buffer_chains
  repair_design -cap_margin $limit_round_margin -slew_margin $limit_round_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
if {$over > 0 || [llength $near] > 0} {
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/limits_left.rpt
  puts "route: $over slew and load limits and [llength $near] SRAM inputs near theirs still missed after three rounds, left to sign-off to judge"
}
puts "route: [check_antennas] antenna violations after the limit rounds"
filler_placement $fill_cells
global_connect

save_stage route
