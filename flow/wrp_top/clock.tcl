# Top clock trees on clk and mcu_clk, then timing repair against them
source [file join [file dirname [info script]] setup.tcl]

open_stage place
set stage_dir [file join $build_dir clock]
file mkdir $stage_dir

# Trees
# Leaves drive at most 8 registers, the kit's fanout limit, within 60 um. Each lane's clk pin
# is a sink whose insertion delay is that of the lane's timing view, so the tree reaches it
# that much ahead of the top's own registers.
set_cts_config -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -dont_use_dummy_load \
  {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# A read takes about 7 ns of the 7.81 ns period, so each bank's and line buffer's B_CLK
# must lead the registers that capture B_DOUT. The lead is read without derates, and
# sign-off's 5% on the two branches below their common buffer costs about 0.09 ns of it, so
# a tenth of a nanosecond was too little (the SRAM read paths came out at +0.04 ns); 0.2 ns
# is asked for.
#
# Each B_CLK gets a buffer of its own, which starts on the SRAM's leaf net and is moved one
# stage up the tree while the lead is short and the move adds to it, at most three times,
# never onto the clock port's own net and never onto a net that already has the kit's fanout
# limit of loads. The buffer stands beside the driver of the net that it hangs on, so that
# net gains a stub and one input, and the buffer drives the wire to the SRAM alone. On the
# first layout of the second freeze the pins themselves were moved up two stages, onto nets
# that a buf_2 drove over 600 um: the routed B_CLK slews reached 0.66 to 0.73 ns against the
# SRAM's limit of 0.595 ns, and line buffer 0's clock came 0.35 ns late (run 023). A buffer
# beside each SRAM instead, at the end of such a wire, added 0.23 ns at bank 6 for its slow
# input, and a move onto a net that the buf_2 drove that far made the lead shorter.
set sram_lead 0.2
set sram_clock_moves 3
set sram_clock_buffer sg13g2_buf_8
set fanout_limit 8
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr loads
    }
  }
  return $loads
}

# The net one stage up the tree from a buffer's input, or "" at the clock port's net.
proc net_above {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      return [$input getNet]
    }
  }
  return ""
}

proc hang_buffer {buffer net} {
  [$buffer findITerm A] connect $net
  set driver [$net getFirstOutput]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

proc sram_short_name {sram} {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $sram -> index]} {
    return bank$index
  }
  if {[regexp {g_buffer\\?\[(\d+)\\?\]} $sram -> index]} {
    return line_buffer$index
  }
  error "clock: no short name for SRAM $sram"
}

set block [ord::get_db_block]
foreach sram $srams {
  set pin [[$block findInst $sram] findITerm B_CLK]
  set leaf [$pin getNet]
  set name [sram_short_name $sram]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm X] connect $net
  hang_buffer $buffer $leaf
  set lead [macro_clock_lead $sram B_CLK B_DOUT*]
  for {set move 0} {$move < $sram_clock_moves && $lead < $sram_lead} {incr move} {
    set from [[$buffer findITerm A] getNet]
    set above [net_above $buffer]
    if {$above eq "" || [$above getFirstOutput] eq "NULL" || [clock_loads $above] >= $fanout_limit} {
      puts "clock: ${name}_clock_buffer stays on [$from getName], with no room above"
      break
    }
    hang_buffer $buffer $above
    set next [macro_clock_lead $sram B_CLK B_DOUT*]
    if {$next <= $lead} {
      hang_buffer $buffer $from
      puts "clock: ${name}_clock_buffer goes back to [$from getName], since [$above getName] gave less lead"
      break
    }
    puts "clock: ${name}_clock_buffer/A moved from [$from getName] to [$above getName]"
    set lead $next
  }
}
global_connect
estimate_parasitics -placement

report_clock_latency -scenes slow > $stage_dir/latency.rpt
foreach sram $srams {
  macro_clock_lead $sram B_CLK B_DOUT*
}

# Clock port buffers
# Without them the tree's root buffer stands near the die's centre, and the wire from the
# port reaches its gate on TopMetal2 with no diffusion on the net, far over the antenna
# ratio. A buffer at each clock port puts a driver's diffusion on that wire.
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDefUnits]
foreach port {clk mcu_clk} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $units)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4 * $units)}]
  insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
estimate_parasitics -placement

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair
size_kept_cells $repair_setup_margin
repair_timing -setup -setup_margin $repair_setup_margin
# Hold into the SRAMs' inputs needs the wider margin at the fast corner.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
report_stage clock

# Lane reset branch
# The core reset reaches the four lanes' rst_n pins at the far end of a tree that serves
# every top register on the way, about 40 buffers deep once routed. The lanes' pins get a
# branch of their own from the root of that tree, the synchronizer's bypass mux, buffered
# for slew and load. Buffers of the old tree left driving nothing are removed.
proc reset_tree_root {pin} {
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set block [ord::get_db_block]
set lane_reset_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_reset_pins [$inst findITerm rst_n]
  }
}
set roots [lsort -unique [lmap pin $lane_reset_pins { [reset_tree_root $pin] getName }]]
if {[llength $roots] != 1} {
  error "clock: the lanes' reset pins come from [llength $roots] roots ($roots), not one"
}
set root [$block findNet [lindex $roots 0]]
set root_driver [[$root getFirstOutput] getInst]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] lane_reset_buffer]
set branch_net [odb::dbNet_create $block lane_reset]
[$branch findITerm A] connect $root
[$branch findITerm X] connect $branch_net
set old_drivers {}
foreach pin $lane_reset_pins {
  lappend old_drivers [[[$pin getNet] getFirstOutput] getInst]
  $pin disconnect
  $pin connect $branch_net
}
foreach driver [lsort -unique $old_drivers] {
  remove_unloaded $driver
}
$branch setLocation {*}[$root_driver getLocation]
$branch setPlacementStatus PLACED
global_connect
puts "clock: lane reset pins moved to a branch from [$root getName] ([[$root_driver getMaster] getName] [$root_driver getName])"
estimate_parasitics -placement
repair_design

# Reset tree in shift mode
# With scan_mode at 1 the reset ports reach every register's reset pin through the
# synchronizers' bypass within one core period, and only the shift constraints time that
# path. The tree is repaired against them last, with a margin for the wires and repairs that
# routing adds (0.65 ns on the first layout at Q = 6, 0.9 ns in run 027, where the spare flops
# of bank 7 missed recovery by 0.10 ns at sign-off). Only buffers and larger cells are allowed: every
# other shift path has most of its 50 ns to spare, and a free repair gave that slack away on
# the functional paths (the arbitration loop fell to -2.7 ns). The session's first mode is
# replaced, so the functional constraints go; the next stage reads them again. The stage's
# report above is functional.
set_mode shift
read_constraints [file join $root_dir constraints wrp_top.shift.sdc]

# The lane's view times rst_n against the lane's clock, which reaches its registers about
# 0.9 ns after the pin, so under the shift bound, which ignores clock latency, it asks that
# much too little. The lane's reset tree takes 1.17 ns from the pin to the recovery check of
# its last register at the slow corner, and the repair aims the pins that much earlier.
set lane_reset_depth 1.2
set_max_delay [expr {7.81 - $lane_reset_depth}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins [lmap pin $lane_reset_pins { string cat [[$pin getInst] getName] /rst_n }]]
estimate_parasitics -placement
repair_timing -setup -setup_margin 1.4 -sequence {size buffer} -skip_size_down -skip_buffer_removal -skip_gate_cloning
detailed_placement
check_placement

write_stage clock
