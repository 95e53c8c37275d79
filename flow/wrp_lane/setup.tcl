# Warp lane settings shared by every stage

set design wrp_lane
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {kit stage scan clock} {
  source $flow_dir/lib/$library.tcl
}

set build_dir $::env(LANE_BUILD)
set netlist_file $::env(LANE_NETLIST)
set sdc_file $::env(LANE_SDC)
set platform $::env(PLATFORM_DIR)

set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
# The SRAM's Liberty comes from the kit's own folder: the flow platform's copy gives A_DOUT
# a capacitance limit of 6.4e-14 pF, which no driver meets. LEF and GDS are the platform's.
set macro_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The flow repairs setup at the slow corner and hold at the fast one; views are
# written for all three.
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
  typ {cells typ_1p20V_25C macros typ_1p20V_25C}
}
set flow_corners {slow fast}

# Clock gates stay as instantiated, and sg13g2_dfrbp_2 is kept out as in the kit's own flow.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set signal_layers Metal2-Metal5

# The functional SDC holds scan_en at 0. The flow frees it, so that the chains' shift
# paths get hold repair and scan_en gets a buffer tree.
set flow_free_ports {scan_en}

set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}
set port_buffer sg13g2_buf_4
set antenna_diode sg13g2_antennanp
# No decap cells: they break the kit's rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
