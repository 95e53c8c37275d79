# Top antenna stage: the routed layout's last antenna violations, mended on its routes
source [file join [file dirname [info script]] setup.tcl]

open_stage route
set stage_dir [file join $build_dir antenna]
file mkdir $stage_dir
set block [ord::get_db_block]
set units [$block getDefUnits]

# Violating pins
# The limit rounds of the route stage route nets again after its antenna rounds, and the
# router's own repair can leave a net that it cannot mend by its layers. In run 029 these
# were a tie cell's net that crossed line buffer 1 on TopMetal1 to its B_DIN[12] (ratio
# 1,365) and a repair net along channel M2 to a hold buffer (ratio 595), both left after
# the last limit round.
proc violating_pins {report} {
  set file [open $report]
  set pins {}
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *(VIOLATED)* $line] && $pin ne ""} {
      lappend pins [list $net $pin]
      set pin ""
    }
  }
  close $file
  return $pins
}

# A diode goes beside each violating gate, and the legalizer gives it the nearest free site
# while every other cell stays locked. The net's wires are taken up and routed again from
# an incremental global route, so that the diode joins the net below the layer that broke
# the ratio.
set diodes 0
set violations [check_antennas -report_file $stage_dir/antenna_0.rpt -report_violating_nets]
puts "antenna: $violations nets break an antenna rule on the routed layout"
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  remove_fillers
  global_route -start_incremental
  set status {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set touched {}
  foreach entry [violating_pins $stage_dir/antenna_$round.rpt] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna: no net $net_name in the database"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "antenna: no pin $pin_name on net $net_name"
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] "antenna_fix_diode_[incr diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set touched $net_name $net
  }
  global_connect
  detailed_placement
  check_placement
  dict for {name status} $status {
    [$block findInst $name] setPlacementStatus $status
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  set route_options [list -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
    {*}[tool_options detailed_route]]
  detailed_route {*}$route_options
  set violations [check_antennas -report_file $stage_dir/antenna_[expr {$round + 1}].rpt -report_violating_nets]
  puts "antenna: round [expr {$round + 1}], $diodes diodes in all, $violations nets still break a rule"
}
if {$violations > 0} {
  puts "antenna: $violations nets still break an antenna rule, left to sign-off to judge"
}

# The stage report times extracted wires, as the route stage's last round does.
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_corner_parasitics $stage_dir/routed.spef
filler_placement $fill_cells
global_connect

save_stage antenna
