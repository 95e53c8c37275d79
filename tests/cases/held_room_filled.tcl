# Sets a spare gate of bank 5 down inside bank 5's held room, and takes the Metal2 blockage off
# port 2's room
set block [ord::get_db_block]
set rooms {}
foreach region [$block getRegions] {
  dict set rooms [$region getName] [lindex [$region getBoundaries] 0]
}
if {![dict exists $rooms held_bank5] || ![dict exists $rooms held_port2]} {
  error "plant: no held_bank5 or held_port2 region in the layout"
}
set spare [$block findInst spare_bank5_sg13g2_inv_1_0]
if {$spare eq "NULL"} {
  error "plant: no spare_bank5_sg13g2_inv_1_0 in the layout"
}
set room [dict get $rooms held_bank5]
$spare setLocation [$room xMin] [$room yMin]

set room [dict get $rooms held_port2]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal2" && [$box xMin] == [$room xMin] && [$box yMin] == [$room yMin]} {
    odb::dbObstruction_destroy $obstruction
  }
}
