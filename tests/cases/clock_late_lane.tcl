# Four delay cells between the top's clock tree and u_lane0's clk pin, so that lane's registers
# are clocked about 1.5 ns late
set lane_clock [get_pins u_lane0/clk]
set tree_net [get_nets -of_objects $lane_clock]
disconnect_pin $tree_net $lane_clock
set from $tree_net
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [make_instance late_lane_delay_$stage sg13g2_dlygate4sd3_1]
  set to [make_net late_lane_clock_$stage]
  connect_pin $from late_lane_delay_$stage/A
  connect_pin $to late_lane_delay_$stage/X
  set from $to
}
connect_pin $from u_lane0/clk
