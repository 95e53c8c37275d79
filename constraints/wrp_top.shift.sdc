# wrp_top, scan shift mode

# The tester drives one 20 MHz shift clock into both clock ports, so the two are timed together.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name mcu_clk -period 50.0 [get_ports mcu_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift is on, and the reset synchronizers pass the reset ports straight to the registers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk mcu_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {vout_valid vout_sof vout_eol vout_data[*] scan_out[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mcu [at_mean_arrival mcu_clk]

# video ports
set core_in [get_ports {vin_valid vin_sof vin_eol vin_data[*] vout_ready}]
set core_out [get_ports {vout_valid vout_sof vout_eol vout_data[*]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$mcu -max 10.0 $register_in
set_input_delay {*}$mcu -min 0.0 $register_in
set_output_delay {*}$mcu -max 10.0 $register_out
set_output_delay {*}$mcu -min 0.0 $register_out

# Scan port 15 carries the one chain of mcu_clk registers, the other fifteen chains are on clk.
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$mcu -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$mcu -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$mcu -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$mcu -min 0.0 [get_ports {scan_out[15]}]

# With the synchronizers bypassed the reset ports reach every register's clear pin directly.
# They assert asynchronously and are bounded to one core period with no hold check.
set_max_delay 7.81 -ignore_clock_latency -from [get_ports {rst_n mcu_rst_n}]
set_false_path -hold -from [get_ports {rst_n mcu_rst_n}]

# The register port's paths between the two clocks end in two-flop synchronizers or are held by
# the handshake, as in func. No chain mixes the clocks, so no shift path crosses here, and the
# scan flops at the ends of these paths take their scan input while shifting. They keep the
# func bound of one core period and have no hold check.
set_max_delay 7.81 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mcu_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mcu_clk]
set_max_delay 7.81 -ignore_clock_latency -from [get_clocks mcu_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mcu_clk] -to [get_clocks clk]
