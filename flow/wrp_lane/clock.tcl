# Lane clock tree on clk, then timing repair against the built tree
source [file join [file dirname [info script]] setup.tcl]

open_stage place

# Tree
# Leaves drive at most 8 registers, the kit's fanout limit, within 60 um.
set_cts_config -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -dont_use_dummy_load \
  {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mesh SRAM clock
# The SRAM's read takes most of the period, so its clock pin must lead the registers
# that capture its data. Where the tree gives it less than a tenth of a nanosecond, it
# is moved one buffer stage up the tree, at most twice.
set mesh [get_name [get_cells -filter "ref_name == [lindex $macros 0]"]]
for {set move 0} {$move < 2 && [macro_clock_lead $mesh A_CLK A_DOUT*] < 0.1} {incr move} {
  advance_macro_clock $mesh A_CLK
  estimate_parasitics -placement
}
report_clock_latency -scenes slow > [file join $build_dir clock latency.rpt]

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair
repair_timing -setup
# Hold into the SRAM's inputs needs the wider margin at the fast corner.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

save_stage clock
