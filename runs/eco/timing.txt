wrp_top: read from build/signoff/wrp_top (verdict OPEN)

=====  ===============  =====  =========  ================================================================  =====================================================================  ==================================================================
mode   corner           check  slack, ns  start point                                                       end point                                                              stage
=====  ===============  =====  =========  ================================================================  =====================================================================  ==================================================================
func   slow_1p08V_125C  setup  +0.116     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro/B_DOUT[12]``      ``u_bank_field.g_bank[10].u_bank.read_data[12]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.121     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro/B_DOUT[14]``      ``u_bank_field.g_bank[10].u_bank.read_data[14]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.126     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro/B_DOUT[22]``      ``u_bank_field.g_bank[10].u_bank.read_data[22]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.130     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro/B_DOUT[17]``      ``u_bank_field.g_bank[10].u_bank.read_data[17]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.132     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro/B_DOUT[16]``      ``u_bank_field.g_bank[10].u_bank.read_data[16]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  hold   +0.221     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
func   slow_1p08V_125C  hold   +0.296     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
func   slow_1p08V_125C  hold   +0.302     ``u_source_writer.wr_data[31]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[31]``             writer to bank SRAM
func   slow_1p08V_125C  hold   +0.304     ``u_bank_field.g_port[1].u_port.g_entry[1].addr[7]$_DFF_P_/Q``    ``u_bank_field.g_port[1].u_port.g_entry[4].addr[17]$_DFF_P_/SCD``      gather port
func   slow_1p08V_125C  hold   +0.311     ``u_bank_field.g_port[2].u_port.write_pointer[2]$_DFFE_PP0P_/Q``  ``u_bank_field.g_port[2].u_port.g_entry[0].addr[0]$_DFF_P_/SCD``       gather port
func   typ_1p20V_25C    setup  +2.284     ``vout_ready``                                                    ``u_output_merge.vout_data[1]$_DFFE_PP_/D``                            video out to merge
func   typ_1p20V_25C    setup  +2.289     ``vout_ready``                                                    ``u_output_merge.vout_data[10]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.290     ``vout_ready``                                                    ``u_output_merge.vout_data[22]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.294     ``vout_ready``                                                    ``u_output_merge.vout_data[15]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.483     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   typ_1p20V_25C    hold   +0.145     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
func   typ_1p20V_25C    hold   +0.153     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
func   typ_1p20V_25C    hold   +0.154     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
func   typ_1p20V_25C    hold   +0.159     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
func   typ_1p20V_25C    hold   +0.167     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
func   fast_1p32V_m40C  setup  +2.872     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.889     ``scan_in[1]``                                                    ``u_lane0/scan_in[1]``                                                 scan to lane 0
func   fast_1p32V_m40C  setup  +2.914     ``scan_in[5]``                                                    ``u_lane2/scan_in[1]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.923     ``scan_in[0]``                                                    ``u_lane0/scan_in[0]``                                                 scan to lane 0
func   fast_1p32V_m40C  setup  +2.974     ``u_bank_field.u_crossbar.select_bank[18]$_DFF_P_/Q``             ``scan_out[11]``                                                       return crossbar to scan
func   fast_1p32V_m40C  hold   +0.062     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
func   fast_1p32V_m40C  hold   +0.065     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
func   fast_1p32V_m40C  hold   +0.074     ``u_bank_field.g_bank[1].u_bank.read_done$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[10]$_DFF_P_/SCD``                    bank read to return crossbar
func   fast_1p32V_m40C  hold   +0.076     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
func   fast_1p32V_m40C  hold   +0.082     ``u_bank_field.g_port[1].u_port.g_entry[4].addr[21]$_DFF_P_/Q``   ``u_bank_field.g_port[1].u_port.g_entry[2].addr[21]$_DFF_P_/SCD``      gather port
shift  slow_1p08V_125C  setup  +1.833     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +1.834     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.585     ``rst_n``                                                         ``overrun_seen[2]$_DFF_PP0_/RESET_B``                                  core reset to overrun status
shift  slow_1p08V_125C  setup  +2.588     ``rst_n``                                                         ``spare_bank6_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.588     ``rst_n``                                                         ``spare_bank6_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  hold   +0.221     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.296     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.302     ``u_source_writer.wr_data[31]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[31]``             writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.304     ``u_bank_field.g_port[1].u_port.g_entry[1].addr[7]$_DFF_P_/Q``    ``u_bank_field.g_port[1].u_port.g_entry[4].addr[17]$_DFF_P_/SCD``      gather port
shift  slow_1p08V_125C  hold   +0.311     ``u_bank_field.g_port[2].u_port.write_pointer[2]$_DFFE_PP0P_/Q``  ``u_bank_field.g_port[2].u_port.g_entry[0].addr[0]$_DFF_P_/SCD``       gather port
shift  typ_1p20V_25C    setup  +4.104     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.104     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.559     ``rst_n``                                                         ``overrun_seen[2]$_DFF_PP0_/RESET_B``                                  core reset to overrun status
shift  typ_1p20V_25C    setup  +4.560     ``rst_n``                                                         ``spare_bank6_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.561     ``rst_n``                                                         ``spare_bank6_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    hold   +0.145     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.153     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.154     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
shift  typ_1p20V_25C    hold   +0.159     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.167     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
shift  fast_1p32V_m40C  setup  +5.377     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.378     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.651     ``rst_n``                                                         ``overrun_seen[2]$_DFF_PP0_/RESET_B``                                  core reset to overrun status
shift  fast_1p32V_m40C  setup  +5.652     ``rst_n``                                                         ``spare_bank6_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.652     ``rst_n``                                                         ``spare_bank6_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  hold   +0.062     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
shift  fast_1p32V_m40C  hold   +0.065     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
shift  fast_1p32V_m40C  hold   +0.074     ``u_bank_field.g_bank[1].u_bank.read_done$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[10]$_DFF_P_/SCD``                    bank read to return crossbar
shift  fast_1p32V_m40C  hold   +0.076     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.082     ``u_bank_field.g_port[1].u_port.g_entry[4].addr[21]$_DFF_P_/Q``   ``u_bank_field.g_port[1].u_port.g_entry[2].addr[21]$_DFF_P_/SCD``      gather port
=====  ===============  =====  =========  ================================================================  =====================================================================  ==================================================================

wrp_top: read from build/signoff/wrp_top_eco (verdict OPEN)

=====  ===============  =====  =========  ================================================================  =====================================================================  ===================================================================
mode   corner           check  slack, ns  start point                                                       end point                                                              stage
=====  ===============  =====  =========  ================================================================  =====================================================================  ===================================================================
func   slow_1p08V_125C  setup  -0.094     ``u_bank_field.g_port[3].u_port.head_addr[9]$_DFF_P_/Q``          ``spare_port1_flop_1/D``                                               gather port to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  setup  -0.033     ``u_bank_field.g_port[2].u_port.head_pending[2]$_DFF_PP0_/Q``     ``u_bank_field.g_port[3].u_port.u_head_gate.u_cell/GATE``              gather port
func   slow_1p08V_125C  setup  -0.029     ``u_bank_field.g_port[3].u_port.head_addr[9]$_DFF_P_/Q``          ``spare_port0_flop_0/D``                                               gather port to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  setup  -0.023     ``u_bank_field.g_port[2].u_port.head_pending[2]$_DFF_PP0_/Q``     ``u_bank_field.g_port[2].u_port.u_head_gate.u_cell/GATE``              gather port
func   slow_1p08V_125C  setup  -0.018     ``u_bank_field.g_port[2].u_port.head_addr[19]$_DFF_P_/Q``         ``u_bank_field.g_port[0].u_port.occupancy[4]$_DFFE_PP0P_/D``           gather port
func   slow_1p08V_125C  hold   +0.206     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
func   slow_1p08V_125C  hold   +0.297     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
func   slow_1p08V_125C  hold   +0.303     ``u_bank_field.g_port[1].u_port.g_entry[1].addr[7]$_DFF_P_/Q``    ``u_bank_field.g_port[1].u_port.g_entry[4].addr[17]$_DFF_P_/SCD``      gather port
func   slow_1p08V_125C  hold   +0.311     ``u_bank_field.g_port[2].u_port.write_pointer[2]$_DFFE_PP0P_/Q``  ``u_bank_field.g_port[2].u_port.g_entry[0].addr[0]$_DFF_P_/SCD``       gather port
func   slow_1p08V_125C  hold   +0.311     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
func   typ_1p20V_25C    setup  +2.280     ``vout_ready``                                                    ``u_output_merge.vout_data[1]$_DFFE_PP_/D``                            video out to merge
func   typ_1p20V_25C    setup  +2.285     ``vout_ready``                                                    ``u_output_merge.vout_data[10]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.286     ``vout_ready``                                                    ``u_output_merge.vout_data[22]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.290     ``vout_ready``                                                    ``u_output_merge.vout_data[15]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.477     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   typ_1p20V_25C    hold   +0.137     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
func   typ_1p20V_25C    hold   +0.145     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
func   typ_1p20V_25C    hold   +0.154     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
func   typ_1p20V_25C    hold   +0.154     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
func   typ_1p20V_25C    hold   +0.170     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
func   fast_1p32V_m40C  setup  +2.868     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.887     ``scan_in[1]``                                                    ``u_lane0/scan_in[1]``                                                 scan to lane 0
func   fast_1p32V_m40C  setup  +2.912     ``scan_in[5]``                                                    ``u_lane2/scan_in[1]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.920     ``scan_in[0]``                                                    ``u_lane0/scan_in[0]``                                                 scan to lane 0
func   fast_1p32V_m40C  setup  +2.976     ``u_bank_field.u_crossbar.select_bank[18]$_DFF_P_/Q``             ``scan_out[11]``                                                       return crossbar to scan
func   fast_1p32V_m40C  hold   +0.059     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
func   fast_1p32V_m40C  hold   +0.067     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
func   fast_1p32V_m40C  hold   +0.072     ``u_bank_field.g_bank[1].u_bank.read_done$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[10]$_DFF_P_/SCD``                    bank read to return crossbar
func   fast_1p32V_m40C  hold   +0.076     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
func   fast_1p32V_m40C  hold   +0.082     ``u_bank_field.g_port[1].u_port.g_entry[4].addr[21]$_DFF_P_/Q``   ``u_bank_field.g_port[1].u_port.g_entry[2].addr[21]$_DFF_P_/SCD``      gather port
shift  slow_1p08V_125C  setup  +1.731     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +1.732     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.525     ``rst_n``                                                         ``spare_bank13_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.526     ``rst_n``                                                         ``spare_bank13_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.583     ``rst_n``                                                         ``overrun_seen[2]$_DFF_PP0_/RESET_B``                                  core reset to overrun status
shift  slow_1p08V_125C  hold   +0.206     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.297     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.303     ``u_bank_field.g_port[1].u_port.g_entry[1].addr[7]$_DFF_P_/Q``    ``u_bank_field.g_port[1].u_port.g_entry[4].addr[17]$_DFF_P_/SCD``      gather port
shift  slow_1p08V_125C  hold   +0.311     ``u_bank_field.g_port[2].u_port.write_pointer[2]$_DFFE_PP0P_/Q``  ``u_bank_field.g_port[2].u_port.g_entry[0].addr[0]$_DFF_P_/SCD``       gather port
shift  slow_1p08V_125C  hold   +0.311     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
shift  typ_1p20V_25C    setup  +4.044     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.044     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.542     ``rst_n``                                                         ``spare_bank13_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.543     ``rst_n``                                                         ``spare_bank13_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.557     ``rst_n``                                                         ``overrun_seen[2]$_DFF_PP0_/RESET_B``                                  core reset to overrun status
shift  typ_1p20V_25C    hold   +0.137     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[10]``             writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.145     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.154     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[13]``            writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.154     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
shift  typ_1p20V_25C    hold   +0.170     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
shift  fast_1p32V_m40C  setup  +5.344     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.344     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                        core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.649     ``rst_n``                                                         ``overrun_seen[2]$_DFF_PP0_/RESET_B``                                  core reset to overrun status
shift  fast_1p32V_m40C  setup  +5.650     ``rst_n``                                                         ``spare_bank6_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.651     ``rst_n``                                                         ``spare_bank6_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  hold   +0.059     ``u_source_writer.wr_data[7]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[7]``              writer to bank SRAM
shift  fast_1p32V_m40C  hold   +0.067     ``u_bank_field.u_crossbar.select_valid[1]$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[13]$_DFF_P_/SCD``                    return crossbar
shift  fast_1p32V_m40C  hold   +0.072     ``u_bank_field.g_bank[1].u_bank.read_done$_DFF_PP0_/Q``           ``u_bank_field.u_crossbar.gr_data[10]$_DFF_P_/SCD``                    bank read to return crossbar
shift  fast_1p32V_m40C  hold   +0.076     ``u_output_merge.u_line_buffer.read_addr[3]$_DFF_P_/Q``           ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_ADDR[3]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.082     ``u_bank_field.g_port[1].u_port.g_entry[4].addr[21]$_DFF_P_/Q``   ``u_bank_field.g_port[1].u_port.g_entry[2].addr[21]$_DFF_P_/SCD``      gather port
=====  ===============  =====  =========  ================================================================  =====================================================================  ===================================================================

