# wrp_lane, functional mode

# clock
set period 7.81
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers stand on lines of their own, since the copy that writes the timing views leaves them out.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top keeps 75% of the period on every lane port, the lane the remaining quarter. The reset pin
# comes from the top's reset synchronizer, so its release is timed like any other input.
set outside [expr {0.75 * $period}]
set lane_in [get_ports {rst_n lane_id[*] cfg_valid cfg_write cfg_node[*] cfg_wdata[*] cfg_enable ln_start ln_line[*] ln_frame ln_wr_frame ln_wr_rows[*] ln_wr_last_rows[*] ln_wr_open[*] gq_credit gr_valid[*] gr_last gr_data[*] px_ready}]
set lane_out [get_ports {cfg_done cfg_rdata[*] ln_done ln_overrun ln_hold gq_valid gq_row_valid[*] gq_bank[*] gq_addr[*] px_valid px_data[*]}]
set_input_delay {*}$core -max $outside $lane_in
set_input_delay {*}$core -min 0.0 $lane_in
set_output_delay {*}$core -max $outside $lane_out
set_output_delay {*}$core -min 0.0 $lane_out

# scan ports, half the period
set_input_delay {*}$core -max 3.9 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
