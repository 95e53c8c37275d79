# Scan chains of a level with two clocks and synchronizers

# Clock port that reaches a flop's clock pin, through clock gates, buffers and inverters
proc flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 32} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# First stage of a two-flop synchronizer, which a chain must not end on
proc synchronizer_first_stage {inst} {
  return [regexp {\.stage1(\$|$)} [$inst getName]]
}

# Stitches the flops of each clock into that clock's chains, which run from their scan_in
# port on the west to their scan_out port on the east. regions is a dict of clock port and a
# list of {bottom top numbers}: flops between bottom and top (um) go to the chains named in
# numbers, in bands from north to south, so no chain crosses a row of macros. Writes the
# order of each chain to order_file.
proc stitch_clock_chains {regions buffer order_file {strip_width 40}} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set members {}
  foreach inst [scan_flops] {
    set clock [flop_clock $inst]
    if {![dict exists $regions $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chain"
    }
    lassign [inst_center $inst] x y
    set best 0
    set distance inf
    set index 0
    foreach region [dict get $regions $clock] {
      lassign $region bottom top
      set away [expr {max($bottom * $units - $y, $y - $top * $units, 0)}]
      if {$away < $distance} {
        set best $index
        set distance $away
      }
      incr index
    }
    dict lappend members "$clock $best" [list $inst $x $y]
  }

  set order [open $order_file w]
  dict for {clock list} $regions {
    set index 0
    foreach region $list {
      set numbers [lindex $region 2]
      set flops {}
      if {[dict exists $members "$clock $index"]} {
        set flops [lsort -integer -decreasing -index 2 [dict get $members "$clock $index"]]
      }
      set flops [lmap entry $flops { lindex $entry 0 }]
      set total [llength $flops]
      set count [llength $numbers]
      for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        stitch_chain [lindex $numbers $band] $clock [lrange $flops $first $last] $buffer_master $order $strip_width
      }
      incr index
    }
  }
  close $order
}

proc stitch_chain {chain clock flops buffer_master order strip_width} {
  set block [ord::get_db_block]
  if {[llength $flops] == 0} {
    error "scan: chain $chain on $clock has no flops"
  }
  set ordered [snake_order $flops $strip_width]
  for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
    if {![synchronizer_first_stage [lindex $ordered $index]]} break
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  set in_name "scan_in\[$chain\]"
  set input [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$input findITerm A] connect [[$block findBTerm $in_name] getNet]
  set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input findITerm X] connect $source
  place_near $input {*}[port_location $in_name]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $source
    set source [output_net $inst Q]
    puts $order "$chain $clock [$inst getName]"
  }

  set out_name "scan_out\[$chain\]"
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
  puts "scan: chain $chain on $clock has [llength $ordered] flops"
}
