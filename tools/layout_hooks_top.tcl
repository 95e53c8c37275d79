# laypnr's own settings for the top level alone, added to those of layout_hooks.tcl

# Repair prices 1% of the period at 20% of area, goes on to close the ends within reach where
# the worst misses, and runs its high-effort rounds. At the defaults the top's repair stopped
# on its arbitration loop with area to spare (RSZ-9933), and its rows are less than a third full.
rename hook_layer_settings hook_layer_settings_levels
proc hook_layer_settings {} {
  hook_layer_settings_levels
  set_opt_config -area_per_period 20 -close_reachable 1 -effort high
}

# The top's routed repair aims 0.3 ns further. On the layout with the lanes' reset branch a
# configuration bus path into a lane, driven through buf_1 and buf_2 stages at 1.2 to 1.8 ns
# of slew, met by 0.2 ns here and missed by 0.26 ns at sign-off.
proc hook_routed_repair {} {
  repair_routed_timing -rounds 3 -setup_margin 0.3 -hold_margin 0.08 \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args $::route_options
}

# The router ends a route whose count it judges to fall too slowly after three starts. On the
# overrun mend's top it stopped at 6,418 violations while the count still fell by a third a
# pass (17,235, 11,065, 6,418), and extraction then refused the shorts (run 028). With a time
# limit it spends the time on new starts while they gain, and a route that closes ends at once.
set ::tool_options(detailed_route) {-droute_time_limit 3600}
