# Lane placement: scan chains, port buffers, timing-driven placement and repair
source [file join [file dirname [info script]] setup.tcl]

open_stage pdn

# Port buffers
# Every port that switches gets its own buffer; ports tied off are left as they are.
buffer_ports -buffer_cell $port_buffer

# First placement and scan chains
# The chains follow the flops' places from a quick placement, then the lane is
# placed again with the chains in.
set density 0.70
global_placement -density $density
file mkdir [file join $build_dir place]
stitch_scan_chains 2 scan_in scan_out $port_buffer [file join $build_dir place scan_chains.txt]
global_placement -density $density -timing_driven -routability_driven -incremental

# Repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

save_stage place
