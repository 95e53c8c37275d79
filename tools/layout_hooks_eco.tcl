# laypnr's own options for the ECO stage of the top, which reads this file through
# ECO_LAYOUT_HOOKS after the flow's own hooks

# ECO repair: frozen cells and nets are kept by dont_touch, so only the change's own cells
# are rebuilt, swapped or buffered; none is moved, since new cells stay in the held room.
set ::tool_options(eco_repair_timing) {-skip_cell_moves}

# Five rounds with 0.15 ns in hand: three rounds at 0.05 ns left run 027's ECO at -0.909 ns
# on its last routes.
proc hook_eco_routed_repair {} {
  repair_routed_timing -rounds 5 -setup_margin 0.15 -hold_margin 0.08 -skip_layers \
    -repair_args {-skip_cell_moves} \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args $::route_options
}
