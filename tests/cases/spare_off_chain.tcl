# Takes spare_port2_flop_0 out of its scan chain: the flops after it are fed from the one
# before it, and its own scan input is left open
set block [ord::get_db_block]
set spare [$block findInst spare_port2_flop_0]
if {$spare eq "NULL"} {
  error "plant: no spare_port2_flop_0 in the layout"
}
set scan_input [$spare findITerm SCD]
set output [$spare findITerm Q]
set before [$scan_input getNet]
set loads [lmap iterm [[$output getNet] getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $before
}
$scan_input disconnect
