# Scan flops and chains, by odb, since the router has no scan commands

# Plain flop and its scan twin; the pins of the plain one keep their names.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Cell area, in um2, that the netlist will have once its flops are scan flops
proc scan_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
      set master [$db findMaster [dict get $::scan_twins $name]]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return [expr {$area / $units / $units}]
}

proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
  }
  puts "scan: [llength $flops] flops swapped to scan flops"
  return [llength $flops]
}

proc scan_flops {} {
  set masters [dict values $::scan_twins]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a cell whose outputs now drive nothing, and then the cells before it that did
# so only through it (a tie cell behind a buffer on a port tied low).
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}

# Orders flops as a snake over vertical strips of about strip_width um, starting and
# ending on the south side of the region, next to the scan ports.
proc snake_order {flops strip_width} {
  set placed [lmap inst $flops { list $inst {*}[inst_center $inst] }]
  set placed [lsort -integer -index 1 $placed]
  set left [lindex $placed 0 1]
  set right [lindex $placed end 1]
  set units [[ord::get_db_block] getDefUnits]
  set strips [expr {max(2, 2 * int(round(($right - $left) / ($strip_width * $units) / 2.0)))}]
  set step [expr {($right - $left + 1.0) / $strips}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach entry $placed {
      if {int(([lindex $entry 1] - $left) / $step) == $strip} {
        lappend members $entry
      }
    }
    set members [lsort -integer -index 2 $members]
    if {$strip % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap entry $members { lindex $entry 0 }]
  }
  return $ordered
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_location {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the scan flops by x into equal chains, chain 0 in the west, and stitches each
# from scan_in[i] to scan_out[i], with a buffer at each port as at every other port.
# Writes the order of each chain to order_file.
proc stitch_scan_chains {chains in_port out_port buffer order_file {strip_width 40}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set flops [lsort -integer -index 1 [lmap inst [scan_flops] { list $inst {*}[inst_center $inst] }]]
  set flops [lmap entry $flops { lindex $entry 0 }]
  set total [llength $flops]
  set order [open $order_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [snake_order [lrange $flops $first $last] $strip_width]

    set in_name "$in_port\[$chain\]"
    set input [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$input findITerm A] connect [[$block findBTerm $in_name] getNet]
    set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input findITerm X] connect $source
    place_near $input {*}[port_location $in_name]
    foreach inst $members {
      [$inst findITerm SCD] connect $source
      set source [output_net $inst Q]
      puts $order "$chain [$inst getName]"
    }

    set out_name "$out_port\[$chain\]"
    set port_net [[$block findBTerm $out_name] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
    set output [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$output findITerm A] connect $source
    [$output findITerm X] connect $port_net
    place_near $output {*}[port_location $out_name]
    puts "scan: chain $chain has [llength $members] flops"
  }
  close $order
}
