# Top ECO stage: the late change's logic cone on the frozen routed layout
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(ECO_LAYOUT_HOOKS)] && $::env(ECO_LAYOUT_HOOKS) ne ""} {
  source $::env(ECO_LAYOUT_HOOKS)
}

set frozen_db [setting FROZEN_DB $root_dir/build/wrp_top/final/$design.odb]
set edits_file [setting ECO_EDITS [file join $build_dir cone edits.tcl]]
set stage_dir [file join $build_dir eco]
file mkdir $stage_dir
set started [clock seconds]

# Frozen routed layout
read_db $frozen_db
read_timing_views
set clock_tree_built 1
read_constraints
set_layer_settings
set block [ord::get_db_block]
set units [$block getDefUnits]
source $edits_file

set frozen_master [dict create]
set frozen_place [dict create]
set frozen_status [dict create]
set frozen_kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set frozen_master $name [[$inst getMaster] getName]
  dict set frozen_place $name [$inst getLocation]
  dict set frozen_status $name [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} {
    dict set frozen_kept $name 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name on the frozen layout"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# Nets whose pins change lose their wires before detailed routing.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] 1
  }
}

# A frozen cell under dont_touch, a clock gate or a spare, is opened for the change alone.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

# Incremental global routing follows every change from here on. Metal5 and TopMetal1 are
# kept lighter than in the route stage: over the SRAMs they are the only signal layers,
# and most of what the detailed router left of the ECO's first routes lay there.
set_route_adjustments
foreach layer {Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.4
}
remove_fillers
global_route -start_incremental

# Frozen cone out
set removed 0
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is on the frozen layout already"
  }
  odb::dbNet_create $block $name
}

# References of the edit list: new nets, output pins of frozen cells, registers and macros,
# ports, constants. A port's own buffer is taken in its place, as every port has one.
set tie_count 0
proc reference_net {reference} {
  global block tie_low tie_high
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$iterm getInst]_$pin"]
        $iterm connect $net
      }
    }
    near {
      set net [candidate_net $name $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm X]
        set net [$net getNet]
      }
    }
    const {
      lassign [expr {$name ? $tie_high : $tie_low}] master port
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create $block "[$tie getName]_$port"]
      [$tie findITerm $port] connect $net
      lappend ::ties $tie
    }
    default {
      error "eco: reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference"
  }
  return $net
}
set ties {}

# A frozen net with buffered copies is named with all of them, the root first. A new pin
# starts on the root and moves to the copy nearest to it once the new cells are placed.
proc candidate_net {name pin} {
  if {$pin eq "port"} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
  }
  return [[find_iterm [find_inst $name] $pin] getNet]
}

set near_pins {}
proc connect_reference {iterm reference} {
  if {[lindex $reference 0] eq "near"} {
    lappend ::near_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lrange $reference 1 end]]
  }
  connect_pin $iterm [reference_net $reference]
}

proc join_nearest_copies {} {
  set moved 0
  set gone 0
  foreach entry $::near_pins {
    lassign $entry inst_name pin_name candidates
    # Timing-driven placement can remove a new buffer, so the pin is found again by name.
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      incr gone
      continue
    }
    set iterm [find_iterm $inst $pin_name]
    lassign [pin_place $iterm] x y
    set best [$iterm getNet]
    set distance inf
    foreach {name pin} $candidates {
      set net [candidate_net $name $pin]
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lassign [pin_place $other] ox oy
        set away [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$away < $distance} {
          set best $net
          set distance $away
        }
      }
    }
    if {$best ne [$iterm getNet]} {
      connect_pin $iterm $best
      incr moved
    }
  }
  puts "eco: $moved of [llength $::near_pins] pins joined to a nearer buffered copy of their net, $gone on cells that placement removed"
}

# Where new cells go
# Each new cell starts at the middle of the frozen pins that it meets, and of the other new
# cells on its nets, found in a few rounds of averaging.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_center [$iterm getInst]] x y
  }
  return [list $x $y]
}

set anchors [dict create]
set neighbours [dict create]
set net_cells [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set anchors $name {}
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "net"} {
      dict lappend net_cells [lindex $reference 1] $name
    } elseif {[lindex $reference 0] in {pin near} && [lindex $reference 2] ne "port"} {
      set iterm [find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]]
      dict lappend anchors $name [pin_place $iterm]
    }
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {[lindex $reference 0] eq "net"} {
    dict lappend net_cells [lindex $reference 1] [list endpoint $name $pin]
  }
}
dict for {net cells} $net_cells {
  set endpoints [lsearch -all -inline -index 0 $cells endpoint]
  set cells [lsearch -all -inline -not -index 0 $cells endpoint]
  foreach cell $cells {
    foreach endpoint $endpoints {
      lassign [lrange $endpoint 1 2] name pin
      dict lappend anchors $cell [pin_place [find_iterm [find_inst $name] $pin]]
    }
    foreach other $cells {
      if {$other ne $cell} {
        dict lappend neighbours $cell $other
      }
    }
  }
}
proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}
set core [$block getCoreArea]
set places [dict create]
dict for {cell points} $anchors {
  dict set places $cell [expr {[llength $points] ? [middle $points] : [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]}]
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  dict for {cell points} $anchors {
    if {[dict exists $neighbours $cell]} {
      foreach other [lsort -unique [dict get $neighbours $cell]] {
        lappend points [dict get $places $other]
      }
    }
    dict set next $cell [middle $points]
  }
  set places $next
}

# Spare gates
# A new cell takes a free spare of its own master within reach of its place. The spare's
# tie cells go, and it keeps its name and place. A spare flop keeps every pin that is not
# tied, so a scan spare stays in its chain.
set spare_reach [expr {40 * $units}]
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] && ![string match *_tie_* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
proc free_spare {inst} {
  global tie_low tie_high
  $inst setDoNotTouch 0
  dict unset ::frozen_kept [$inst getName]
  set ties [list [lindex $tie_low 0] [lindex $tie_high 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $ties} continue
    $iterm disconnect
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

# New cells in
set added {}
set used_spares {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  lassign [dict get $places $name] x y
  set inst ""
  if {[dict exists $spares $master_name]} {
    set best ""
    set distance $spare_reach
    foreach spare [dict get $spares $master_name] {
      lassign [inst_center $spare] sx sy
      set away [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$away < $distance} {
        set best $spare
        set distance $away
      }
    }
    if {$best ne ""} {
      set inst $best
      dict set spares $master_name [lsearch -all -inline -not -exact [dict get $spares $master_name] $best]
      free_spare $inst
      lappend used_spares [list [$inst getName] $name]
    }
  }
  if {$inst eq ""} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  foreach {pin reference} $pins {
    connect_reference [find_iterm $inst $pin] $reference
  }
}

# New registers
# Each takes a spare flop near the cells that it feeds. A spare that is not a scan flop is
# swapped for its scan twin and joins the nearest core chain after the scan flop nearest
# to it. Scan input and enable of a scan spare stay as they are. The clock comes from the
# nearest flop on the same clock, and the other pins from the cone.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops $inst
  }
}

proc clock_root {iterm} {
  for {set step 0} {$step < 32} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match sg13g2_inv_* [[$cell getMaster] getName]]} {
      return [list pin [$cell getName] [[$driver getMTerm] getName]]
    }
    set iterm [$cell findITerm A]
  }
  return ""
}

proc nearest_clock_net {root x y skip} {
  set best "NULL"
  set distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst getName] eq $skip || [string match spare_* [$inst getName]]} continue
    # A clock gate is sequential too, but its clock pin sits on an upper net of the tree,
    # about 1 ns ahead of the registers' leaves: a flag flop there took its clock 1.03 ns
    # early on the Q = 6 layout. Only a register with a Q output lends its clock.
    if {[$inst findITerm Q] eq "NULL"} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    lassign [inst_center $inst] fx fy
    set away [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$away < $distance && [clock_root $iterm] eq $root} {
      set best [$iterm getNet]
      set distance $away
    }
  }
  if {$best eq "NULL"} {
    error "eco: no flop on clock $root"
  }
  return $best
}

set restitched {}
foreach register $eco_registers {
  lassign $register name master_name pins
  set points {}
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "net"} {
      set net [$block findNet [lindex $reference 1]]
      foreach iterm [$net getITerms] {
        lappend points [pin_place $iterm]
      }
    }
  }
  lassign [middle $points] x y
  set best ""
  set distance inf
  foreach spare $spare_flops {
    lassign [inst_center $spare] sx sy
    set away [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$away < $distance} {
      set best $spare
      set distance $away
    }
  }
  if {$best eq ""} {
    error "eco: no spare flop left for $name"
  }
  set spare_flops [lsearch -all -inline -not -exact $spare_flops $best]
  set spare_name [$best getName]
  lassign [$best getLocation] sx sy

  if {[$best findITerm SCD] eq "NULL"} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [[$best getMaster] getName]]]
    free_spare $best
    foreach iterm [$best getITerms] {
      touch [$iterm getNet]
    }
    odb::dbInst_destroy $best
    set best [odb::dbInst_create $block $twin $spare_name]
    $best setLocation $sx $sy
    $best setPlacementStatus PLACED
    lappend added $best
    set previous ""
    set distance inf
    foreach flop [scan_flops] {
      if {$flop eq $best || [string match spare_* [$flop getName]]} continue
      set q [[$flop findITerm Q] getNet]
      if {$q eq "NULL" || [lindex [clock_root [$flop findITerm CLK]] 1] ne "clk"} continue
      set chained [lsearch -all -inline [lmap iterm [$q getITerms] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : ""} }] ?*]
      if {[llength $chained] != 1} continue
      lassign [inst_center $flop] fx fy
      set away [expr {abs($fx - $sx) + abs($fy - $sy)}]
      if {$away < $distance} {
        set previous $flop
        set distance $away
        set next_scan [lindex $chained 0]
      }
    }
    set q [output_net $best Q]
    connect_pin $next_scan $q
    connect_pin [$best findITerm SCD] [[$previous findITerm Q] getNet]
    connect_pin [$best findITerm SCE] [[$previous findITerm SCE] getNet]
    lappend restitched [list $spare_name [$previous getName] [[$next_scan getInst] getName]]
    puts "eco: spare $spare_name swapped to [$twin getName] and stitched after [$previous getName]"
  } else {
    free_spare $best
  }
  lappend used_spares [list $spare_name $name]

  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "clock"} {
      set net [nearest_clock_net [lrange $reference 1 end] {*}[inst_center $best] $spare_name]
    } elseif {$pin eq "Q"} {
      set net [$block findNet [lindex $reference 1]]
      set old [[$best findITerm Q] getNet]
      if {$old ne "NULL" && $old ne $net} {
        foreach iterm [$old getITerms] {
          if {[$iterm getInst] ne $best} {
            connect_pin $iterm $net
          }
        }
      }
    } else {
      connect_reference [find_iterm $best $pin] $reference
      continue
    }
    connect_pin [find_iterm $best $pin] $net
  }
}

# Endpoints onto the new cone
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  connect_reference [find_iterm [find_inst $name] $pin] $reference
}
foreach tie $ties {
  foreach iterm [[[lindex [$tie getITerms] end] getNet] getITerms] {
    if {[$iterm getInst] ne $tie} {
      $tie setLocation {*}[lrange [pin_place $iterm] 0 1]
    }
  }
  $tie setPlacementStatus PLACED
  lappend added $tie
}

# Dead logic
# Frozen cells that the edit leaves without loads go, with the diodes on nets that lose
# their driver. Cells whose outputs were open in the frozen layout already stay.
set swept 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
        set loaded 1
        continue
      }
      incr outputs
      if {[llength [$net getBTerms]]} {
        set loaded 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $antenna_diode} {
          set loaded 1
        }
      }
    }
    if {$outputs && !$loaded} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      touch $net
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            odb::dbInst_destroy [$load getInst]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}
set empty 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {!$driven} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      incr empty
    }
  }
}
puts "eco: $removed frozen cells removed, [llength $added] cells added, [llength $used_spares] spares used, $swept dead cells swept, $empty empty nets"
global_connect

# Legal places for what changed
# Every unchanged cell is locked, so only new and resized cells move.
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::frozen_master $name] && [dict get $::frozen_master $name] eq [[$inst getMaster] getName]
    && [dict get $::frozen_place $name] eq [$inst getLocation]}]
}

# A frozen gate or buffer that now drives a new cell carries load that it was not sized for:
# on the Q = 6 layout a frozen inv_2 and buf_2 on a port's read pointer drove 0.29 and 0.35 pF
# to the new flag logic, 1.2 ns of the worst path. For repair such a driver is left open to
# be resized, and moves only if it is; registers, clock cells and the frozen design's kept
# cells stay closed.
#
# Once every net is routed anew, frozen nets take new routes too: after the full route the
# worst path was a frozen register read-back whose buffers drove 0.62 and 0.51 pF round the
# new cells. Repair then treats every frozen gate and buffer so (mode 2), as the route stage
# repairs the whole design on its routes.
proc opened_driver {inst mode} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [dict exists $::frozen_kept [$inst getName]]
      || [string match clk* [$inst getName]] || [string match spare_* [$inst getName]]
      || [string match *fill* [$master getName]] || [string match *tap* [$master getName]]
      || [string match *antenna* [$master getName]] || [string match *tie* [$master getName]]} {
    return 0
  }
  if {$mode == 2} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![unchanged [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc lock_unchanged {{open_drivers 0}} {
  set opened 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $inst]} {
      if {$open_drivers && [opened_driver $inst $open_drivers]} {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
        incr opened
      } else {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
      }
    } elseif {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$open_drivers} {
    puts "eco: $opened frozen gates and buffers open to resizing (mode $open_drivers)"
  }
}

proc restore_status {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen_status $name] && [dict get $::frozen_master $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus [dict get $::frozen_status $name]
      $inst setDoNotTouch [dict exists $::frozen_kept $name]
    }
  }
}

proc legalize_changes {} {
  lock_unchanged
  detailed_placement
  check_placement
  restore_status
}

# Nets of cells that moved or changed master since the last detailed route
set routed_master $frozen_master
set routed_place $frozen_place
set rerouted [dict create]
proc reroute_changes {{destroy 1}} {
  global block touched rerouted routed_master routed_place
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_master $name] && [dict get $routed_master $name] eq [[$inst getMaster] getName]
        && [dict get $routed_place $name] eq [$inst getLocation]} continue
    if {[string match FILLER* $name]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$destroy && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
    incr count
  }
  set touched [dict create]
  set routed_master [dict create]
  set routed_place [dict create]
  foreach inst [$block getInsts] {
    dict set routed_master [$inst getName] [[$inst getMaster] getName]
    dict set routed_place [$inst getName] [$inst getLocation]
  }
  return $count
}

# Places of the new cells
# A global placement moves the new cells alone, among the locked frozen ones, into the free
# room near their pins. Left at the middles of their pins, or put in the places of the
# removed cells, the bank address muxes and the grant merge crowded the middle of the bank
# field: 36,000 global routing tracks over 115%, which detailed routing could not part. At a
# density of 0.75 that fell to about 12,000, near the frozen layout's own 9,000.
lock_unchanged
global_placement -timing_driven -density 0.75
restore_status
join_nearest_copies
legalize_changes
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
lassign [slack_figures] setup tns hold
puts [format "eco: global routes after the edit give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]

# Repair on global routes
# Unchanged cells are locked and kept, so repair buffers and sizes only what is new.
set repair_options [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}[tool_options eco_repair_timing]]
global_route -start_incremental
lock_unchanged 1
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup {*}$repair_options
repair_timing -hold -hold_margin 0.1 {*}$repair_options
restore_status
legalize_changes
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
lassign [slack_figures] setup tns hold
puts [format "eco: repair on global routes gives wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]

# Antennas and fill
repair_antennas $antenna_diode -diode_only -ratio_margin 30
legalize_changes
filler_placement $fill_cells
global_connect
puts "eco: [reroute_changes] nets touched by the edit and its repair"
write_db [file join $stage_dir global_route.odb]

# Detailed routes
# The touched nets were first routed incrementally on the frozen wires, as the ECO's own
# route. That never closed: on run 008's layout the detailed router stalled near 100
# violations (run 015), and on the Q = 6 layout its first calls left 1,229 to 2,185 and no
# later call got below 198 (run 017), mostly Metal5 and TopMetal1 shorts over the SRAMs and in
# the column gaps, where the frozen routes hold the only tracks. Extraction refuses a layout
# with shorts. The routes are therefore made anew, as in the route stage, on the ECO's
# placement: every signal wire is taken up, global routing runs over the whole design with
# the route stage's adjustments, and the detailed router routes it all, without the ECO's
# time limit. Cells, pins and macros stay where they are. An incremental call ahead of it
# is not kept either: after one, the full route rested at 12,881 violations on the Q = 6
# layout, where it closes in one call without it (run 017).
set route_options [list -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
  {*}[tool_options detailed_route]]
set full_route 1
if {$full_route} {
  puts "eco: every signal net is routed anew"
  remove_fillers
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
    dict set rerouted [$net getName] 1
  }
  puts "eco: wires of $taken signal nets taken up"
  # The route stage's adjustments, TopMetal1 as it leaves it
  set_route_adjustments
  set_global_routing_layer_adjustment TopMetal1 0.0
  global_route -allow_congestion -congestion_report_file $stage_dir/full_congestion.rpt -verbose
  estimate_parasitics -global_routing
  lassign [slack_figures] setup tns hold
  puts [format "eco: new global routes give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
  # No repair runs on these global routes. With every frozen gate and buffer open to it, a
  # repair here took the estimate from -3.55 to -0.45 ns, but its buffers and new sizes left
  # the detailed router at 5,980 violations after four calls, where the same placement
  # without it routed clean in one. Timing is repaired on the detailed routes below.
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
  set violations [drc_count $stage_dir/drc.rpt]
  for {set round 0} {$round < 3 && $violations > 0} {incr round} {
    puts "eco: $violations router violations left on the full route, routing on"
    detailed_route {*}$route_options
    set violations [drc_count $stage_dir/drc.rpt]
  }
  puts "eco: $violations router violations after the full route"
}

# A route that is still left with violations goes on through the rest of the stage, so that
# the database, its views and the sign-off run show the miss.
if {$violations > 0} {
  puts "eco: $violations router violations left after detailed routing, the stage goes on"
}

# Repair on detailed routes, as in the route stage
remove_fillers
restore_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_corner_parasitics $stage_dir/routed.spef
lassign [slack_figures] setup tns hold
puts [format "eco: detailed routes give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
lock_unchanged [expr {$full_route ? 2 : 1}]
run_tool_hook eco_routed_repair
restore_status
filler_placement $fill_cells
global_connect
# The repair routes what it changes itself, so those nets are only noted here.
puts "eco: [reroute_changes 0] nets changed by the repair"
detailed_route {*}$route_options

# Antennas on detailed routes
set violations [check_antennas]
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
  remove_fillers
  lock_unchanged
  repair_antennas $antenna_diode -ratio_margin 30
  restore_status
  legalize_changes
  filler_placement $fill_cells
  global_connect
  reroute_changes
  detailed_route {*}$route_options
  set violations [check_antennas]
}
puts "eco: $violations antenna violations after detailed routing"

# Limits on the last routes, as in the route stage: slews and loads are judged on the
# extracted last routes at each corner, and an SRAM input within 5% of its slew limit gets a
# buffer beside its pin, since repair does not cut a long routed net into it. Three rounds
# at most.
set sram_input_slew_limit {slow 0.5952 fast 0.38}
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "eco: no slew read for [get_full_name $pin] at $corner"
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
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_sram_pin_buffer -net_name eco_sram_pin_net} message]} {
      puts "eco: no buffer beside $pin ($message), its slew is left to sign-off to judge"
    }
  }
}

for {set round 0} {$round <= 3} {incr round} {
  remove_fillers
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/routed.spef
  read_corner_parasitics $stage_dir/routed.spef
  set over [limit_violations]
  set near [sram_pins_near_limit 5]
  puts "eco: $over slew and load limits missed on the last routes, [llength $near] SRAM inputs within 5% of their slew limit"
  if {($over == 0 && [llength $near] == 0) || $round == 3} {
    break
  }
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/limits_round_$round.rpt
  global_route -start_incremental
  buffer_sram_pins $near
  lock_unchanged [expr {$full_route ? 2 : 1}]
  repair_design -cap_margin 5 -slew_margin 5
  restore_status
  legalize_changes
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  reroute_changes 0
  detailed_route {*}$route_options
}
if {$over > 0 || [llength $near] > 0} {
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/limits_left.rpt
  puts "eco: $over slew and load limits and [llength $near] SRAM inputs near theirs still missed after three rounds, left to sign-off to judge"
}
filler_placement $fill_cells
global_connect
set violations [drc_count $stage_dir/drc.rpt]
puts "eco: [check_antennas] antenna violations and $violations router violations on the last routes"

# Record of the stage
set file [open [file join $stage_dir rerouted_nets.txt] w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
set file [open [file join $stage_dir spares.txt] w]
foreach pair $used_spares {
  puts $file [join $pair " "]
}
close $file
set file [open [file join $stage_dir restitched.txt] w]
foreach triple $restitched {
  puts $file [join $triple " "]
}
close $file
puts "eco: [dict size $rerouted] nets routed again (full route), [expr {[clock seconds] - $started}] s"

# The ECO database takes the routed stage's place in its own build folder, so the final
# stage runs on it unchanged.
save_stage route
