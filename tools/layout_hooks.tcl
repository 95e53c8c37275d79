# laypnr's own options, added to the OpenROAD commands of the stage scripts

# Skew is bounded, or the tree builder spends it on data paths. The bound covers the
# tree's own skew and a reserve for routing.
set ::tool_options(clock_tree_synthesis) {-max_skew 0.12}

# Wire estimates follow the kit's extraction rules, so placement and repair see the
# parasitics that extraction will give.
proc hook_layer_settings {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Wiring faults and a fresh count of the router's violations on the routed lane
proc hook_final_checks {} {
  check_wiring
  detailed_route -check_only -output_drc [file join $::build_dir final drc.rpt]
}
