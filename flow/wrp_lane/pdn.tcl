# Lane power grid: Metal1 rails, TopMetal1 straps and pins, Metal5 straps over the mesh SRAM
source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the lane's supply pins; the top crosses them with its TopMetal2
# straps. Each pair is 75.6 um (20 rows) apart, so no rail runs over 38 um to a strap.
set strap_width 2.2
set strap_pitch 75.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Mesh SRAM grid
# Its supply pins stand upright on Metal4: VDD! in the lowest 38.8 um of the macro,
# VDDARRAY! above 45.5 um and VSS! over the whole height. Metal5 straps cross all of them,
# with VDD straps in both bands, and join the TopMetal1 straps above.
set mesh [lindex [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] 0]
define_pdn_grid -name mesh -macro -cells [[$mesh getMaster] getName] -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid mesh -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid mesh -layers {Metal4 Metal5}
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
