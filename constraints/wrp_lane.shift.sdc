# wrp_lane, scan shift mode

# clock
set period 50.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift is on, and the top's reset synchronizers pass its reset port straight through.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers stand on lines of their own, since the copy that writes the timing views leaves them out.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top keeps 75% of the period on every lane port, the lane the remaining quarter.
set outside [expr {0.75 * $period}]
set lane_in [get_ports {lane_id[*] cfg_valid cfg_write cfg_node[*] cfg_wdata[*] cfg_enable ln_start ln_line[*] ln_frame ln_wr_frame ln_wr_rows[*] ln_wr_last_rows[*] ln_wr_open[*] gq_credit gr_valid[*] gr_last gr_data[*] px_ready}]
set lane_out [get_ports {cfg_done cfg_rdata[*] ln_done ln_overrun ln_hold gq_valid gq_row_valid[*] gq_bank[*] gq_addr[*] px_valid px_data[*]}]
set_input_delay {*}$core -max $outside $lane_in
set_input_delay {*}$core -min 0.0 $lane_in
set_output_delay {*}$core -max $outside $lane_out
set_output_delay {*}$core -min 0.0 $lane_out

# scan ports
set_input_delay {*}$core -max 10.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# In shift the reset pin carries the top's reset port unsynchronized, so it is bounded to one
# core period with no hold check.
set_max_delay 7.81 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
