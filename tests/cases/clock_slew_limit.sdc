# Functional constraints with a clock-path transition limit that the routed tree cannot meet
source constraints/wrp_top.func.sdc
set_max_transition 0.02 -clock_path [all_clocks]
