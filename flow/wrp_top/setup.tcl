# Top level settings shared by every stage

set design wrp_top
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set root_dir [file dirname $flow_dir]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
  source $library
}
source [file join $flow_dir wrp_top kept_nets.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting TOP_BUILD $root_dir/build/wrp_top]
set netlist_file [setting TOP_NETLIST $build_dir/synth/synth.v]
set sdc_file [setting TOP_SDC $root_dir/constraints/wrp_top.func.sdc]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set lane_lef [setting LANE_LEF $root_dir/build/wrp_lane/views/wrp_lane.lef]

# The two-port SRAM is not among the platform's views, so it and the lane are read from
# their own folders after the kit's views.
set macros {}
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane_master wrp_lane
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}

# A lane view that is not written yet leaves its corner out, so early runs time the slow
# corner alone.
foreach corner [dict keys $corners] {
  set lane_lib($corner) [setting LANE_LIB_$corner $root_dir/build/wrp_lane/views/wrp_lane_$corner.lib]
  if {![file exists $lane_lib($corner)]} {
    puts "setup: no lane view $lane_lib($corner), corner $corner left out"
    dict unset corners $corner
  }
}

set flow_corners [dict keys $corners]

# Parasitics
# The kit's extraction rules are nominal. The slow corner's wires take 12% more capacitance
# and the fast corner's 12% less, the max and min RC corners of sign-off.
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}

# Extracted wires at every corner loaded, from one nominal extraction: each corner reads a
# copy of the SPEF whose capacitance unit carries that corner's spread.
proc read_corner_parasitics {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $::loaded_corners {
    set copy [file rootname $spef].$corner.spef
    set out [open $copy w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_spread $corner] PF"]
    close $out
    read_spef -corner $corner $copy
  }
}

# The lane's abstract states each input's gate area on the layer where the lane's own wires
# reach the gate (Metal5). The router's antenna check then leaves that gate out of the top's
# Metal2 to Metal4, while sign-off's check counts it on every layer, and a 180 um Metal3 wire
# into a lane pin passed the one and broke the other (ratio 301). The top reads a copy of the
# abstract without those layer names, so its own check and repair see what sign-off sees.
proc lane_abstract {} {
  set file [open $::lane_lef]
  set text [read $file]
  close $file
  regsub -all -line {^(\s*ANTENNAGATEAREA\s+[0-9.eE+-]+)\s+LAYER\s+\S+\s*;} $text {\1 ;} text
  set copy [file join $::build_dir floorplan [file rootname [file tail $::lane_lef]].antenna.lef]
  file mkdir [file dirname $copy]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

rename read_physical_views read_kit_physical_views
proc read_physical_views {} {
  read_kit_physical_views
  read_lef $::sram_views/lef/$::sram_master.lef
  read_lef [lane_abstract]
}

rename read_timing_views read_kit_timing_views
proc read_timing_views {{names {}}} {
  if {$names eq {}} {
    set names $::flow_corners
  }
  read_kit_timing_views $names
  foreach corner $names {
    read_liberty -corner $corner $::sram_views/lib/${::sram_master}_[dict get $::corners $corner macros].lib
    read_liberty -corner $corner $::lane_lib($corner)
  }
}

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set signal_layers Metal2-TopMetal2

set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}
set port_buffer sg13g2_buf_4
set antenna_diode sg13g2_antennanp
# No decap cells: they break the kit's rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan: chains 8 to 14 on clk, chain 15 on mcu_clk; 0 to 7 are the lanes' own. The core
# chains keep to the open areas between the macro rows: the north (lane margins and
# channel U), the middle (M1, the writer, M2) and the south (channel L and lane margins).
set scan_chains {
  clk     {north {8 9} middle {10 11 12} south {13 14}}
  mcu_clk {all {15}}
}

# Setup repair after the clock tree aims this far past the constraints. The arbitration loop
# must keep 0.25 ns at sign-off, so that the late change's gate level fits, and release 1.0's
# loop read 0.08 ns less at sign-off than in this flow's final stage. Repair that aimed at 0
# left the loop at +0.08 ns after the tree, behind chains of small inverters on the head
# addresses' fan-out, and at 0.4 ns it reached +0.48 ns with 170 cells more. The route stage
# aims at 0 on global routes: at 0.4 ns there its buffers and detours left the detailed
# router at 11,147 violations, where it gave up, and at 0 the same placement routed on.
set repair_setup_margin 0.4

# Kept cells
# The arbiters' cells and the gates that drive kept nets are kept from every repair, which
# would rebuild their logic and take the names away (floorplan.tcl). Synthesis sized them by
# its own estimate, so the repair stages size them once by timing alone, without new logic,
# and keep them again.
proc size_kept_cells {margin} {
  set kept [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]] ? $inst : [continue]} }]
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $margin -sequence {size}
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "[llength $kept] kept cells sized by timing"
}

# Held room for the late change
# Cell area that the change's placed trial adds beside each bank's arbiter, at each gather
# port and in the order logic that reads all four ports (um2), and the room's height in cell
# rows. The new cells may fill the room to held_room_use.
set held_rooms {
  bank  {added 680 rows 4}
  port  {added 640 rows 4}
  order {added 4480 rows 6}
}
set held_room_use 0.6

# Power grid
# TopMetal1 north-south over the bank field and the channels, TopMetal2 east-west over
# everything, Metal5 over each SRAM, Metal4 over the cell areas. The TopMetal1 pitch sets
# the tracks left for the wires that cross the macro rows, so the floorplan reads it too;
# its offset is searched in the grid stage.
set grid_tm1 {width 2.2 pitch 302.4}
set grid_tm2 {width 4.8 pitch 50.4 offset 12.6}
set grid_m5 {width 2.0 pitch 20.16 offset 5.04}
set grid_m4 {width 1.0 pitch 50.4 offset 12.6}

foreach hooks {LAYOUT_HOOKS TOP_LAYOUT_HOOKS} {
  if {[info exists ::env($hooks)] && $::env($hooks) ne ""} {
    source $::env($hooks)
  }
}
