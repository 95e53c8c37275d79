# Lane picture for doc/, from the DEF of the stage named by PICTURE_STAGE
source [file join [file dirname [file dirname [file normalize [info script]]]] lib picture.tcl]

set platform $::env(PLATFORM_DIR)
set stage_dir [file join $::env(LANE_BUILD) $::env(PICTURE_STAGE)]
save_layout_picture $platform [list $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] \
  $stage_dir/wrp_lane.def $stage_dir/wrp_lane.png
