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
# must lead the registers that capture B_DOUT. Where the tree gives it less than a tenth of
# a nanosecond, it is moved one buffer stage up the tree, at most twice, and never past the
# clock port's own net.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
proc on_root_net {inst pin} {
  set net [[[ord::get_db_block] findInst $inst] findITerm $pin]
  return [expr {[[$net getNet] getFirstOutput] eq "NULL"}]
}

foreach sram $srams {
  for {set move 0} {$move < 2 && ![on_root_net $sram B_CLK] && [macro_clock_lead $sram B_CLK B_DOUT*] < 0.1} {incr move} {
    advance_macro_clock $sram B_CLK
    estimate_parasitics -placement
  }
}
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
repair_timing -setup
# Hold into the SRAMs' inputs needs the wider margin at the fast corner.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

save_stage clock
