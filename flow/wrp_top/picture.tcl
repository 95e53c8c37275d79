# Top picture for doc/, from the DEF of the stage named by PICTURE_STAGE
source [file join [file dirname [file dirname [file normalize [info script]]]] lib picture.tcl]

set platform $::env(PLATFORM_DIR)
set stage_dir [file join $::env(TOP_BUILD) $::env(PICTURE_STAGE)]
save_layout_picture $platform [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $::env(LANE_LEF)] \
  $stage_dir/wrp_top.def $stage_dir/wrp_top.png
