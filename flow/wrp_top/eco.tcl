# Top ECO stage: the late change between the kept arbiter nets of the frozen routed layout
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
foreach inst [$block getInsts] {
  dict set frozen_master [$inst getName] [[$inst getMaster] getName]
  dict set frozen_place [$inst getName] [$inst getLocation]
  dict set frozen_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# The router may move frozen wires to make way, so each net's wire is noted to find the
# nets that it routed again.
set frozen_wires [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set frozen_wires [$net getName] [[$net getWire] getLength]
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

# The netlist writes a kept bus bit with plain brackets, the database may keep them escaped.
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name on the frozen layout"
}

# Nets whose pins change lose their wires before detailed routing.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] 1
  }
}

# Kept nets and cells are under dont_touch, which the database also holds against a new
# connection, so it is lifted for the one change and put back.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  touch $old
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch [lindex $kept 1]
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 2]
}

proc remove_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      touch $net
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_center [$iterm getInst]] x y
  }
  return [list $x $y]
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

# Held room
# The frozen layout holds free rows for the change beside each bank's arbiter, each gather
# port's head registers and the order logic, as regions named held_*. A hard placement
# blockage kept the frozen cells out of each and routing blockages kept Metal1 and Metal2
# free over it. New cells go only there, so the placement blockages go now, and the routing
# blockages before routing, since the new cells' pins lie under them.
set held_room {}
set room_groups {}
foreach region [$block getRegions] {
  if {![string match held_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend held_room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend room_groups $region
  }
}
if {![llength $held_room]} {
  error "eco: the frozen layout holds no room for the change (no region held_*)"
}

proc over_room {box} {
  foreach room $::held_room {
    lassign $room x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set room_blockages 0
foreach blockage [$block getBlockages] {
  if {[over_room [$blockage getBBox]]} {
    odb::dbBlockage_destroy $blockage
    incr room_blockages
  }
}
set held_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {Metal1 Metal2} && [over_room $box]} {
    lappend held_obstructions $obstruction
  }
}
puts "eco: [llength $held_room] held rooms, $room_blockages placement and [llength $held_obstructions] routing blockages over them"

# Each room takes new cells up to room_use of its area, and up to room_full once every room
# is that full. A bank's arbiter cells take that bank's room, and the rest of the change the
# nearest room with space of any kind. The bank cells are placed first, so that what is left
# of the bank rooms serves the rest. In the second acceptance run (run 024) the rest took
# only the port and order rooms: once the order and port 0 rooms beside the ports' registers
# were full, 59 of its nets ran 800 um over the SRAMs of banks 4 and 0 to port 1's room at
# lane 0, and the incremental route left 4,661 violations there on Metal5 and TopMetal1.
set room_use 0.7
set room_full 0.8
set room_space {}
foreach room $held_room {
  lassign $room x0 y0 x1 y1
  lappend room_space [expr {$room_use * double($x1 - $x0) * ($y1 - $y0)}]
}

proc room_with_space {x y area rule} {
  set best -1
  set distance inf
  foreach room $::held_room space $::room_space index [lsearch -all $::held_room *] {
    if {$space < $area || ![apply $rule [[lindex $::room_groups $index] getName]]} continue
    lassign $room x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    set away [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$away < $distance} {
      set best $index
      set distance $away
    }
  }
  return $best
}

proc nearest_room {x y area bank} {
  if {$bank ne ""} {
    set rule [list name "expr {\$name eq {held_bank$bank}}"]
  } else {
    set rule {name {expr 1}}
  }
  set best [room_with_space $x $y $area $rule]
  if {$best < 0} {
    set best [room_with_space $x $y $area {name {expr 1}}]
  }
  if {$best < 0 && $::room_use < $::room_full} {
    foreach room $::held_room index [lsearch -all $::held_room *] {
      lassign $room x0 y0 x1 y1
      lset ::room_space $index [expr {[lindex $::room_space $index] + ($::room_full - $::room_use) * double($x1 - $x0) * ($y1 - $y0)}]
    }
    set ::room_use $::room_full
    return [nearest_room $x $y $area $bank]
  }
  if {$best < 0} {
    error "eco: the held room is full"
  }
  lset ::room_space $best [expr {[lindex $::room_space $best] - $area}]
  return $best
}

# The legalizer keeps a new cell in its room as a member of the room's group, whose region
# becomes a fence.
proc room_group {index} {
  set region [lindex $::room_groups $index]
  if {[llength [$region getGroups]]} {
    return [lindex [$region getGroups] 0]
  }
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region "[$region getName]_cells"]
}

proc in_room {inst} {
  set box [$inst getBBox]
  foreach room $::held_room {
    lassign $room x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# A new cell starts in the held room nearest to where it should stand.
proc place_in_room {inst x y} {
  set master [$inst getMaster]
  set bank ""
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set index [nearest_room $x $y [expr {double([$master getWidth]) * [$master getHeight]}] $bank]
  lassign [lindex $::held_room $index] x0 y0 x1 y1
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  [room_group $index] addInst $inst
  set left [expr {min(max($x - [$master getWidth] / 2, $x0), $x1 - [$master getWidth])}]
  set bottom [expr {min(max($y - [$master getHeight] / 2, $y0), $y1 - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Incremental global routing follows every change from here on.
set_route_adjustments
remove_fillers
global_route -start_incremental

# Frozen arbiters out
set removed 0
foreach name $eco_removed {
  remove_inst [find_inst $name]
  incr removed
}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is on the frozen layout already"
  }
  odb::dbNet_create $block $name
}

# References of the edit list: new and kept nets, output pins of frozen registers, ports,
# constants, and the pin of a frozen register that reads the same net.
set ties {}
set tie_count 0
proc reference_net {reference} {
  global block tie_low tie_high
  lassign $reference kind name pin
  switch $kind {
    net {
      return [$block findNet $name]
    }
    kept {
      return [find_net $name]
    }
    pin - like {
      set iterm [find_iterm [find_inst $name] $pin]
      if {[$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return [$iterm getNet]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    const {
      lassign [expr {$name ? $tie_high : $tie_low}] master port
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create $block "[$tie getName]_$port"]
      [$tie findITerm $port] connect $net
      lappend ::ties $tie
      return $net
    }
  }
  error "eco: reference $reference"
}

# An input on a frozen net that repair has buffered joins the copy nearest to it, once the
# new cells have places.
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL" && [$output getNet] ni $found} {
        lappend found [$output getNet]
      }
    }
  }
  return $found
}

set joined_pins {}
proc connect_reference {iterm reference} {
  set net [reference_net $reference]
  if {[lindex $reference 0] in {kept pin} && [$iterm isInputSignal]} {
    lappend ::joined_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
  connect_pin $iterm $net
}

proc join_nearest_copies {} {
  set moved 0
  foreach entry $::joined_pins {
    lassign $entry inst_name pin_name root
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [find_iterm $inst $pin_name]
    lassign [pin_place $iterm] x y
    set best [$iterm getNet]
    set distance inf
    foreach net [copies [[ord::get_db_block] findNet $root]] {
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
  puts "eco: $moved of [llength $::joined_pins] pins on frozen nets joined to a nearer buffered copy"
}

proc free_spare {inst} {
  global tie_low tie_high
  $inst setDoNotTouch 0
  set ties [list [lindex $tie_low 0] [lindex $tie_high 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $ties} continue
    touch $net
    $iterm disconnect
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

# New registers on spare scan flops
# Each takes the free spare scan flop nearest to the registers that drive the kept nets
# behind it (its anchors in the edit list), so a port's flag takes its own port's spare
# beside the head registers. The spare stays in its chain, with its scan input, scan enable
# and reset. The clock comes from the nearest register on the same clock, and the data pin
# and output from the change.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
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

# A clock gate's clock pin sits on an upper net of the tree, about 1 ns ahead of the
# registers' leaves, so only a register with a Q output lends its clock. A leaf that already
# drives the kit's fanout limit of 8 lends none: two spares of bank 4 on a leaf of 7 loads
# took it to 9 (run 027).
set leaf_fanout_limit 8
proc nearest_clock_net {root x y skip} {
  set best "NULL"
  set distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst getName] eq $skip || [string match spare_* [$inst getName]]} continue
    if {[$inst findITerm Q] eq "NULL"} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] - 1 >= $::leaf_fanout_limit} continue
    lassign [inst_center $inst] fx fy
    set away [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$away < $distance && [clock_root $iterm] eq $root} {
      set best [$iterm getNet]
      set distance $away
    }
  }
  if {$best eq "NULL"} {
    error "eco: no register on clock $root"
  }
  return $best
}

# A spare serves a register of the same kind (data, reset and outputs) at its own size.
proc flop_kind {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {SCD SCE}} continue
    lappend pins [$mterm getName]
  }
  return [lsort $pins]
}

# Registers with the fewest kept nets behind them stand closest to one place, so they
# choose first: a port's flag before the order registers that read two ports.
set register_order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::eco_anchors [lindex $a 0]]] - [llength [dict get $::eco_anchors [lindex $b 0]]]}
}}} $eco_registers]
set register_spares [dict create]
foreach register $register_order {
  lassign $register name master_name pins
  set points {}
  set register_points {}
  foreach net [dict get $eco_anchors $name] {
    set driver [[find_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend points [pin_place $driver]
    if {[[[$driver getInst] getMaster] isSequential]} {
      lappend register_points [pin_place $driver]
    }
  }
  if {[llength $register_points]} {
    set points $register_points
  }
  if {![llength $points]} {
    error "eco: no kept net places the register $name"
  }
  lassign [middle $points] x y
  set best ""
  set distance inf
  foreach spare $spare_flops {
    if {[flop_kind [$spare getMaster]] ne [flop_kind [[ord::get_db] findMaster $master_name]]} continue
    lassign [inst_center $spare] sx sy
    set away [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$away < $distance} {
      set best $spare
      set distance $away
    }
  }
  if {$best eq ""} {
    error "eco: no spare scan flop left for $name ($master_name)"
  }
  set spare_flops [lsearch -all -inline -not -exact $spare_flops $best]
  set spare_name [$best getName]
  free_spare $best
  lappend used_spares [list $spare_name $name]
  dict set register_spares $name $spare_name
  puts [format "eco: %s on %s, %.1f um from its kept nets' drivers" $name $spare_name [expr {double($distance) / $units}]]

  foreach {pin reference} $pins {
    set iterm [find_iterm $best $pin]
    switch [lindex $reference 0] {
      clock {
        connect_pin $iterm [nearest_clock_net [lrange $reference 1 end] {*}[inst_center $best] $spare_name]
      }
      like {
        # The spare's own reset is that of the registers beside it, the same core reset.
        if {[$iterm getNet] eq "NULL"} {
          connect_reference $iterm $reference
        }
      }
      default {
        if {$pin eq "Q"} {
          # The chain's next scan input moves with the output onto the change's net.
          set net [$block findNet [lindex $reference 1]]
          set old [$iterm getNet]
          if {$old ne "NULL" && $old ne $net} {
            foreach load [$old getITerms] {
              if {[$load getInst] ne $best} {
                connect_pin $load $net
              }
            }
          }
          connect_pin $iterm $net
        } else {
          connect_reference $iterm $reference
        }
      }
    }
  }
}

# Where new cells go
# Each new cell starts at the middle of its anchors (the frozen pins that its kept nets tie it
# to, below, and the spares of the registers on its nets) and of the other new cells on its
# nets, found in a few rounds of averaging.
set register_places [dict create]
foreach register $eco_registers {
  lassign $register name master pins
  set spare [find_inst [dict get $register_spares $name]]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "net"} {
      dict lappend register_places [lindex $reference 1] [inst_center $spare]
    }
  }
}
set anchors [dict create]
set neighbours [dict create]
set net_cells [dict create]
set outputs [dict create]
set kept_copies [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set anchors $name {}
  foreach {pin reference} $pins {
    switch [lindex $reference 0] {
      net {
        dict lappend net_cells [lindex $reference 1] $name
        if {[dict exists $register_places [lindex $reference 1]]} {
          dict lappend anchors $name {*}[dict get $register_places [lindex $reference 1]]
        }
      }
      kept {
        # A new input on a kept net starts a branch at the net's frozen driver, so it is drawn
        # to that driver alone; a new driver of a kept net is drawn to the net's loads. Drawn to
        # every pin of a kept net, as in the second acceptance run (run 024), the change's
        # readers of port 1's head stamp and of the stamp counter stood halfway to lane 0 and
        # took port 1's room there, and their nets crossed the SRAMs of banks 4 and 0.
        set kept_net [find_net [lindex $reference 1]]
        set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
        set output [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
        set driver [$kept_net getFirstOutput]
        set points {}
        foreach iterm [$kept_net getITerms] {
          if {$output ? ![$iterm isOutputSignal] : ($driver ne "NULL" && $iterm eq $driver)} {
            lappend points [pin_place $iterm]
          }
        }
        if {![llength $points]} {
          foreach iterm [$kept_net getITerms] {
            lappend points [pin_place $iterm]
          }
        }
        dict lappend anchors $name {*}$points
        # An inverter or buffer on a kept net stays at the net's driver, where repair may hang
        # the net's frozen loads on it. Drawn towards the change's cells, port 2's head_load
        # inverter of run 029 stood in the order room, 480 um from its driver, and repair hung
        # the port's own occupancy and read pointer logic behind it: -0.921 ns at sign-off.
        if {!$output && [regexp {^sg13g2_(inv|buf)_} $master]} {
          dict set kept_copies $name 1
        }
      }
    }
  }
}
dict for {net cells} $net_cells {
  foreach cell $cells {
    foreach other $cells {
      if {$other ne $cell} {
        dict lappend neighbours $cell $other
      }
    }
  }
}
set core [$block getCoreArea]
set places [dict create]
dict for {cell points} $anchors {
  dict set places $cell [expr {[llength $points] ? [middle $points] : [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]}]
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  dict for {cell points} $anchors {
    if {[dict exists $neighbours $cell] && ![dict exists $kept_copies $cell]} {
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
# tie cell goes, and the spare keeps its name and place.
set spare_reach [expr {40 * $units}]
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] && ![string match *_tie* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
# New cells in
set added {}
set used_spares {}
set bank_cells {}
set other_cells {}
foreach cell $eco_cells {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [lindex $cell 0]]} {
    lappend bank_cells $cell
  } else {
    lappend other_cells $cell
  }
}
foreach cell [concat $bank_cells $other_cells] {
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
    # The edit list names cells as the netlist writes them; the database escapes their
    # brackets, and a name with bare ones is not the same instance to a reader of the DEF,
    # whose extraction then left 778 nets of the change partly annotated (run 027).
    set inst [odb::dbInst_create $block $master [string map [list {[} {\[} {]} {\]}] $name]]
    place_in_room $inst $x $y
    lappend added $inst
  }
  foreach {pin reference} $pins {
    connect_reference [find_iterm $inst $pin] $reference
  }
}

foreach tie $ties {
  set loads [lsearch -all -inline -not -exact [[[lindex [$tie getITerms] end] getNet] getITerms] [lindex [$tie getITerms] end]]
  lassign [pin_place [lindex $loads 0]] x y
  place_in_room $tie $x $y
  lappend added $tie
}
puts "eco: $removed frozen cells removed, [llength $added] cells added, [llength $used_spares] spares taken"
global_connect

# Locks
# Every frozen cell is locked and kept, so placement and repair touch only the new cells.
# A frozen cell resized where it stands (below) counts as unchanged: it stays locked and kept.
set resized_frozen [dict create]
proc unchanged {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {$master in $::fill_cells || [dict exists $::resized_frozen $name]
    || ([dict exists $::frozen_master $name] && [dict get $::frozen_master $name] eq $master)}]
}

# Nets without a data pin on a new cell or a taken spare are kept too, or repair would
# buffer frozen nets.
set taken [dict create]
foreach pair $used_spares {
  dict set taken [lindex $pair 0] 1
}
set reopened [dict create]
set frozen_nets [dict create]
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] [$net isDoNotTouch]
}

proc lock_frozen {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $::frozen_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    set new 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {(![unchanged $inst] || [dict exists $::taken [$inst getName]])
          && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE}} {
        set new 1
        break
      }
    }
    # A frozen net with new load loses its dont_touch, kept nets too, so that repair can buffer
    # the change's long branches off it: its name stays with its frozen driver. In the second
    # acceptance run (run 024) a kept next-stamp net stayed unbuffered at 0.268 pF and 3.4 ns
    # of slew to spares 150 to 600 um away.
    $net setDoNotTouch [expr {$new || [dict exists $::reopened [$net getName]] ? 0 : 1}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} continue
    if {[unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    } else {
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 0
    }
  }
}

# New cells that a step left outside the held room go back to its nearest part, and the
# legalizer then moves them alone.
# The change's own cells stay in the held room. A buffer or resized copy that repair adds
# stands where repair put it, on the wire that it drives, and the legalizer gives it a free
# site among the locked frozen cells: held in a room, run 024's buffers could not shorten a
# 150 to 600 um branch. Cells named at the repair's start are the change's own.
set change_cells {}
proc change_cell {inst} {
  return [expr {[dict size $::change_cells] == 0 || [dict exists $::change_cells [$inst getName]]}]
}
proc legalize_new {} {
  lock_frozen
  foreach inst [[ord::get_db_block] getInsts] {
    if {![unchanged $inst] && [change_cell $inst] && ([$inst getGroup] eq "NULL" || ![in_room $inst])} {
      place_in_room $inst {*}[inst_center $inst]
    }
  }
  detailed_placement
  check_placement
  set ::repair_outside 0
  set outside 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![unchanged $inst] && ![in_room $inst]} {
      if {[change_cell $inst]} {
        incr outside
      } else {
        incr ::repair_outside
      }
    }
  }
  return $outside
}

proc moved_frozen {} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $::fill_cells} continue
    if {[dict exists $::frozen_place $name] && [dict get $::frozen_place $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

set outside [legalize_new]
join_nearest_copies
puts "eco: new cells legal, $outside outside the held room"

# Frozen drivers of new load
# A frozen cell whose output now reaches new cells may be resized where it stands, never
# moved. In the first acceptance run (run 021) the frozen drivers of next_stamp, an inv_1 and
# a buf_1 sized for their local loads, drove 0.2 pF each to the change and cost 2.9 ns on its
# worst path. Each such driver tries the larger sizes of its own function whose outline fits
# between its neighbours in its row (fill is out) where it stands, and keeps
# the one that gives its output the best slack on estimated wires, if that beats its own.
proc same_function_sizes {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> base size]} {
    return {}
  }
  set sizes {}
  foreach larger {2 4 8 16} {
    if {$larger <= $size} continue
    set candidate [[ord::get_db] findMaster ${base}_$larger]
    if {$candidate ne "NULL"} {
      lappend sizes $candidate
    }
  }
  return $sizes
}

# Cells are indexed once by the rows they start in.
proc index_rows {} {
  set ::row_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# Free span of a cell's row around it: from the nearest edge of the cells, blockages or row
# end on its left to those on its right.
proc free_span {inst} {
  set box [$inst getBBox]
  set left -inf
  set right inf
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= [$box yMin] && [$row_box yMax] >= [$box yMax]
        && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set left [expr {max($left, [$row_box xMin])}]
      set right [expr {min($right, [$row_box xMax])}]
    }
  }
  if {$left == -inf} {
    return [list [$box xMin] [$box xMax]]
  }
  # A cell may stand under a half-density blockage, but one that grows across its edge fails
  # the placement check (an inv_4 beside port 2's room that became an inv_8, run 027), so
  # such a blockage bounds the cells outside it.
  set spans {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set b [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$b xMin] < [$box xMax] && [$b xMax] > [$box xMin]
        && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} continue
    lappend spans [list [$b xMin] [$b xMax] [$b yMin] [$b yMax]]
  }
  # Cells whose rows reach this one's (none is over two rows high)
  set reach [expr {10 * $::units}]
  foreach y [dict keys $::row_cells] {
    if {$y <= [$box yMin] - $reach || $y >= [$box yMax]} continue
    foreach cell [dict get $::row_cells $y] {
      lassign $cell x1 x2 other
      if {$other eq $inst} continue
      set b [$other getBBox]
      lappend spans [list [$b xMin] [$b xMax] [$b yMin] [$b yMax]]
    }
  }
  foreach span $spans {
    lassign $span x1 x2 y1 y2
    if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
    if {$x1 >= [$box xMax]} {
      set right [expr {min($right, $x1)}]
    } elseif {$x2 <= [$box xMin]} {
      set left [expr {max($left, $x2)}]
    } else {
      return [list [$box xMin] [$box xMax]]
    }
  }
  return [list $left $right]
}

proc output_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

estimate_parasitics -placement
index_rows
set drivers [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst] && ![dict exists $taken [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[[$source getMaster] isBlock] || ![dict exists $frozen_master [$source getName]]} continue
    if {[[$source getMaster] getName] ne [dict get $frozen_master [$source getName]]} continue
    dict set drivers [$source getName] $source
  }
}
set resize_lines {}
dict for {name inst} $drivers {
  set own [$inst getMaster]
  lassign [free_span $inst] left right
  set best $own
  set best_slack [output_slack $inst]
  set start_slack $best_slack
  # dont_touch, which kept cells carry, also bars a new master; it is lifted for the trial.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  # A flipped cell swapped to a wider master grows towards its origin, which moves its corner
  # (the fourth try of run 026 moved 13 resized head-stamp flops by 0.48 um): each size
  # stands at the frozen cell's own corner.
  set corner [$inst getLocation]
  foreach candidate [same_function_sizes $own] {
    if {[lindex $corner 0] < $left || [lindex $corner 0] + [$candidate getWidth] > $right} continue
    $inst swapMaster $candidate
    set slack [output_slack $inst]
    if {$slack > $best_slack + 0.005} {
      set best $candidate
      set best_slack $slack
    }
  }
  $inst swapMaster $best
  if {[$inst getLocation] ne $corner} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$corner
    $inst setPlacementStatus $status
  }
  $inst setDoNotTouch $kept
  if {$best ne $own} {
    dict set resized_frozen $name [$best getName]
    lappend resize_lines [format "%s %s -> %s, output slack %.3f -> %.3f ns" $name [$own getName] [$best getName] $start_slack $best_slack]
  }
}
set resize_file [open $stage_dir/resized_frozen.txt w]
puts $resize_file "# frozen drivers of new load resized where they stand: cell, sizes, slack at the output on estimated wires"
puts $resize_file [join $resize_lines \n]
close $resize_file
puts "eco: [dict size $resized_frozen] of [dict size $drivers] frozen drivers of new load resized where they stand"
check_placement

# Repair on estimated wires
# Only new cells are sized, and only nets with new load buffered. The buffers that repair
# adds are placed on their wires in free sites, and routed like the other new cells.
estimate_parasitics -placement
lassign [slack_figures] setup tns hold
puts [format "eco: placed change gives wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/edit_paths.rpt
set repair_options [tool_options eco_repair_timing]
set change_cells [dict create]
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    dict set change_cells [$inst getName] 1
  }
}
lock_frozen
# Setup aims 0.4 ns over zero: on run 027's layout the change met with +0.107 ns on estimated
# wires and missed by 1.315 ns once routed, where its long branches run round frozen wires.
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin 0.4 {*}$repair_options
repair_timing -hold -hold_margin 0.1 {*}$repair_options
set outside [legalize_new]
estimate_parasitics -placement
lassign [slack_figures] setup tns hold
puts [format "eco: repair on estimated wires gives wns %.3f, tns %.2f, hold %.3f, %d change cells outside the held room, %d repair cells on their wires" \
  $setup $tns $hold $outside $repair_outside]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/placed_paths.rpt

# Nets routed again
# Every net whose pins changed since the last route loses its wire, and global and detailed
# routing then route those alone among the frozen wires. A cell counts as changed when it is
# new or has another master or place than at the last route.
set routed_cells [dict create]
dict for {name master} $frozen_master {
  dict set routed_cells $name [list $master [dict get $frozen_place $name]]
}

proc nets_of_changes {} {
  global block touched routed_cells
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} continue
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $state} continue
    dict set routed_cells $name $state
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  return [dict keys $touched]
}

set rerouted [dict create]
proc take_up_wires {} {
  global block rerouted touched
  set count 0
  foreach name [nets_of_changes] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
    incr count
  }
  set touched [dict create]
  return $count
}

foreach obstruction $held_obstructions {
  odb::dbObstruction_destroy $obstruction
}
filler_placement $fill_cells
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
puts "eco: [take_up_wires] nets routed again"
write_db [file join $stage_dir global_route.odb]

set route_options [list -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
  {*}[tool_options detailed_route]]
detailed_route {*}$route_options
set violations [drc_count $stage_dir/drc.rpt]
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
  puts "eco: $violations router violations left on the incremental route, routing on"
  detailed_route {*}$route_options
  set violations [drc_count $stage_dir/drc.rpt]
}
puts "eco: $violations router violations after the incremental route"

# Nets left in violation
# The router mends a violation by moving wires around it, frozen ones too, and from partly
# kept wires it can go round in circles: in the third try of run 026 the count went from
# 1,010 to 239 and back to 508 over three calls, most of it shorts and spacing between frozen
# nets over the SRAMs of banks 4 and 0. The nets that the report names lose their whole wires
# and are routed again from their global routes, for up to four rounds, if the change routed
# them: a frozen net whose pins did not change keeps its wire, since in the fifth try of run
# 026 taking up such nets turned 11 violations into 17 opens at crowded frozen pins whose
# tracks the change's wires then held. Each round's call has a seed of its own, since the
# router rests on a call that gives up on the same cells, pins and layers as the one before.
proc violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}
set change_nets $rerouted
for {set round 0} {$round < 4 && $violations > 0} {incr round} {
  set count 0
  global_route -start_incremental
  foreach name [violation_nets $stage_dir/drc.rpt] {
    if {[catch {find_net $name} net] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {![dict exists $change_nets [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_options -or_seed [expr {$round + 1}]
  set violations [drc_count $stage_dir/drc.rpt]
  puts "eco: wires of $count of the change's nets in violation taken up and routed again, $violations router violations left"
}

# Repair cells at pins that the router cannot reach
# A cell that repair put on its wire can stand where frozen Metal1 and Metal2 wires leave no
# way into its pins (DR-28): in the sixth try of run 026 one buffer just below port 1's room
# stayed open at a pin with more nets than tracks. Such a cell goes into the nearest held
# room, which the frozen route kept clear of both layers, and its nets are routed again.
proc open_points {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set points {}
  foreach {match x y} [regexp -all -inline {violation type: Open\s+srcs:[^\n]*\n\s+bbox = \( ?([-0-9.]+),? ([-0-9.]+)} $text] {
    lappend points [list $x $y]
  }
  return $points
}
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
  set stuck {}
  foreach point [open_points $stage_dir/drc.rpt] {
    set px [expr {round([lindex $point 0] * $units)}]
    set py [expr {round([lindex $point 1] * $units)}]
    foreach inst [$block getInsts] {
      if {[unchanged $inst] || [change_cell $inst] || [in_room $inst]} continue
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        lappend stuck $inst
      }
    }
  }
  if {![llength $stuck]} break
  remove_fillers
  global_route -start_incremental
  foreach inst [lsort -unique $stuck] {
    place_in_room $inst {*}[inst_center $inst]
    dict set change_cells [$inst getName] 1
  }
  legalize_new
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental -allow_congestion
  set count [take_up_wires]
  detailed_route {*}$route_options -or_seed [expr {11 + $round}]
  set violations [drc_count $stage_dir/drc.rpt]
  puts "eco: [llength [lsort -unique $stuck]] repair cells at unreachable pins moved into held rooms, $count nets routed again, $violations router violations left"
}

# Repair on detailed routes
# The new cells are sized on extracted wires; what repair changes it routes again itself.
remove_fillers
restore_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_corner_parasitics $stage_dir/routed.spef
lassign [slack_figures] setup tns hold
puts [format "eco: detailed routes give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/routed_paths.rpt
# A frozen net that the router took the long way round may be buffered too: its frozen wire
# is gone anyway. In the fourth try of run 026 the writer's near_wr_rows[9], routed again
# round the change, came back with 0.664 pF on its flop and missed by 2.2 ns, with no
# repair allowed on it.
dict for {name length} $frozen_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[dict exists $rerouted $name] || [$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
    dict set reopened $name 1
  }
}
puts "eco: [dict size $reopened] frozen nets routed again open to the routed repair"
lock_frozen
run_tool_hook eco_routed_repair
remove_fillers
global_route -start_incremental
set outside [legalize_new]
filler_placement $fill_cells
global_connect
global_route -end_incremental -allow_congestion
puts "eco: [take_up_wires] nets changed by the routed repair"
detailed_route {*}$route_options

# Antennas on detailed routes
# The router moves frozen wires to make way, and one of them, a clock net, came back with a
# TopMetal1 antenna (ratio 563 at a tree buffer, run 027) that repair left alone under its
# dont_touch. A net that still breaks a rule is opened to the repair for its round, and from
# the second round on its wire is taken up and routed again with a seed of the round's own.
proc antenna_nets {file} {
  check_antennas -report_file $file
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  return [lsort -unique $names]
}

set violations [check_antennas]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
  remove_fillers
  global_route -start_incremental
  lock_frozen
  set opened {}
  foreach name [antenna_nets $stage_dir/antenna_round_$round.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend opened $net
    }
    if {$round > 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
    }
  }
  repair_antennas $antenna_diode -ratio_margin 30
  foreach net $opened {
    $net setDoNotTouch 1
  }
  set outside [legalize_new]
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental -allow_congestion
  take_up_wires
  detailed_route {*}$route_options -or_seed [expr {21 + $round}]
  set violations [check_antennas]
}
set violations [drc_count $stage_dir/drc.rpt]
puts "eco: [check_antennas] antenna violations and $violations router violations on the last routes"

remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_corner_parasitics $stage_dir/routed.spef
lassign [slack_figures] setup tns hold
puts [format "eco: last routes give wns %.3f, tns %.2f, hold %.3f" $setup $tns $hold]
filler_placement $fill_cells
global_connect

# Names of removed cells
# A cell that the stage adds can take the name of a removed frozen cell (a new antenna diode
# became ANTENNA_220, the name of a diode removed with bank 7's arbiter, run 027), which the
# frozen comparison reads as a frozen cell moved. Such a cell takes the prefix eco_.
set renamed {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst rename "eco_[$inst getName]"
    lappend renamed [$inst getName]
  }
}
puts "eco: [llength $renamed] added cells renamed off removed frozen names $renamed"

# Record of the stage
set moved [moved_frozen]
set shoved 0
dict for {name length} $frozen_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $rerouted $name]} continue
  if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
    dict set rerouted $name 1
    incr shoved
  }
}
puts "eco: $shoved frozen nets whose wires the router moved to make way"
set file [open [file join $stage_dir rerouted_nets.txt] w]
puts $file [join [lsort [dict keys $rerouted]] \n]
close $file
set file [open [file join $stage_dir spares.txt] w]
foreach pair $used_spares {
  puts $file [join $pair " "]
}
close $file
set file [open [file join $stage_dir restitched.txt] w]
close $file
puts "eco: [dict size $rerouted] nets routed again, [llength $moved] frozen cells moved, $outside change cells outside the held room, $repair_outside repair cells on their wires, [expr {[clock seconds] - $started}] s"

# The rooms' fences go, and frozen cells and nets go back to their own placement status and
# dont_touch.
foreach region [lsort -unique $room_groups] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  $region setRegionType SUGGESTED
}
foreach net [$block getNets] {
  if {[dict exists $frozen_nets [$net getName]]} {
    $net setDoNotTouch [dict get $frozen_nets [$net getName]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_status $name] && [unchanged $inst]} {
    lassign [dict get $frozen_status $name] status kept
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
  }
}

# The ECO database takes the routed stage's place in its own build folder, so the final
# stage runs on it unchanged. A frozen cell that moved fails the stage after the database
# is written, so that it can be looked at.
restore_cut_resistance
save_stage route
if {[llength $moved]} {
  error "eco: frozen cells moved: [lrange $moved 0 9]"
}
