# Functional constraints with 6 ns of setup uncertainty on clk, which no path of 7.81 ns meets
source constraints/wrp_top.func.sdc
set_clock_uncertainty -setup 6.0 [get_clocks clk]
