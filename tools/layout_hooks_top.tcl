# laypnr's own settings for the top level alone, added to those of layout_hooks.tcl

# Repair prices 1% of the period at 20% of area, goes on to close the ends within reach where
# the worst misses, and runs its high-effort rounds. At the defaults the top's repair stopped
# on its arbitration loop with area to spare (RSZ-9933), and its rows are less than a third full.
rename hook_layer_settings hook_layer_settings_levels
proc hook_layer_settings {} {
  hook_layer_settings_levels
  set_opt_config -area_per_period 20 -close_reachable 1 -effort high
}
