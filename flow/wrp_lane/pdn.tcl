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
# straps. A VDD and a VSS strap stand side by side in the middle of each of equal slices
# of the core, about 50 um wide, so no rail runs over 25 um to a strap of its net, at the
# edges too.
set block [ord::get_db_block]
set units [$block getDefUnits]
set core_width [expr {double([[$block getCoreArea] dx]) / $units}]
set slices [expr {int(ceil($core_width / 50.0))}]
set strap_pitch [expr {round(100.0 * $core_width / $slices) / 100.0}]
set strap_width 2.2
set strap_spacing 2.0
set strap_offset [expr {$strap_pitch / 2 - $strap_width - $strap_spacing / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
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
