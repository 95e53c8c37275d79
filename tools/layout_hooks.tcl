# laypnr's own options, added to the OpenROAD commands of the stage scripts

# Skew is bounded, or the tree builder spends it on data paths. The bound covers the
# tree's own skew and a reserve for routing.
set ::tool_options(clock_tree_synthesis) {-max_skew 0.12}

# Wire estimates follow the kit's extraction rules, so placement and repair see the
# parasitics that extraction will give.
proc hook_layer_settings {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Wiring faults and a fresh count of the router's violations on the routed layout
proc hook_final_checks {} {
  check_wiring
  detailed_route -check_only -output_drc [file join $::build_dir final drc.rpt]
}

# Repair on extracted parasitics of the routed layout, routed again after each round. The
# margins cover the slow corner's 12% of extra wire capacitance at sign-off (setup) and the
# fast corner's 12% less (hold). The slew and load margins count only on nets that break a
# limit on nominal wires, so the route stage judges the limits with the spread beforehand.
proc hook_routed_repair {} {
  repair_routed_timing -rounds 3 -setup_margin 0.05 -hold_margin 0.08 \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args $::route_options
}

# Trials: the route stage takes a repair back whole, wires and parasitics included, when
# it leaves setup worse than before it
proc hook_trial_begin {} {
  begin_trial
}

proc hook_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
