# Lane views for the top: abstract and one corner's Liberty, in a session with that corner alone
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views_dir [file join $build_dir views]
file mkdir $views_dir

read_db [stage_file $stage]
read_timing_views [list $corner]
if {$stage in $clocked_stages} {
  set clock_tree_built 1
}
read_constraints [sdc_without_drivers $sdc_file [file join $views_dir $design.$corner.sdc]]
set_layer_settings

if {$stage eq "final"} {
  read_spef [stage_file final spef]
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# The pin band's obstructions only steer the lane's own router. The top must see the band
# open, so they stay out of the abstract.
if {$corner eq "slow"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $views_dir/$design.lef
}
