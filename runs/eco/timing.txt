wrp_top: read from build/signoff/wrp_top (verdict OPEN)

=====  ===============  =====  =========  ==============================================================  =====================================================================  ==================================================================
mode   corner           check  slack, ns  start point                                                     end point                                                              stage
=====  ===============  =====  =========  ==============================================================  =====================================================================  ==================================================================
func   slow_1p08V_125C  setup  +0.230     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro/B_DOUT[7]``     ``u_bank_field.g_bank[10].u_bank.read_data[7]$_DFF_P_/D``              bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.234     ``u_bank_field.g_bank[13].u_bank.u_sram.u_macro/B_DOUT[12]``    ``u_bank_field.g_bank[13].u_bank.read_data[12]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.237     ``u_bank_field.g_bank[13].u_bank.u_sram.u_macro/B_DOUT[10]``    ``u_bank_field.g_bank[13].u_bank.read_data[10]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.238     ``u_bank_field.g_bank[13].u_bank.u_sram.u_macro/B_DOUT[11]``    ``u_bank_field.g_bank[13].u_bank.read_data[11]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.238     ``u_bank_field.g_bank[13].u_bank.u_sram.u_macro/B_DOUT[13]``    ``u_bank_field.g_bank[13].u_bank.read_data[13]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  hold   +0.268     ``u_output_merge.u_line_buffer.write_data[22]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[22]``  near line buffer
func   slow_1p08V_125C  hold   +0.269     ``u_output_merge.u_line_buffer.write_data[4]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[4]``   near line buffer
func   slow_1p08V_125C  hold   +0.276     ``u_output_merge.u_line_buffer.write_addr[4]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_ADDR[4]``  near line buffer
func   slow_1p08V_125C  hold   +0.286     ``u_output_merge.u_line_buffer.write_data[11]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[11]``  near line buffer
func   slow_1p08V_125C  hold   +0.287     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                     ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[13]``             writer to bank SRAM
func   typ_1p20V_25C    setup  +2.286     ``scan_in[0]``                                                  ``u_lane0/scan_in[0]``                                                 scan to lane 0
func   typ_1p20V_25C    setup  +2.319     ``u_bank_field.u_crossbar.select_bank[38]$_DFF_P_/Q``           ``scan_out[11]``                                                       return crossbar to scan
func   typ_1p20V_25C    setup  +2.361     ``scan_in[5]``                                                  ``u_lane2/scan_in[1]``                                                 scan to lane 2
func   typ_1p20V_25C    setup  +2.361     ``scan_in[4]``                                                  ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   typ_1p20V_25C    setup  +2.553     ``scan_in[1]``                                                  ``u_lane0/scan_in[1]``                                                 scan to lane 0
func   typ_1p20V_25C    hold   +0.143     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
func   typ_1p20V_25C    hold   +0.148     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
func   typ_1p20V_25C    hold   +0.166     ``u_output_merge.u_line_buffer.write_addr[4]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_ADDR[4]``  near line buffer
func   typ_1p20V_25C    hold   +0.169     ``u_core_reset.stage2$_DFF_PN0_/Q``                             ``u_bank_field.g_port[1].u_port.g_entry[3].addr[16]$_DFF_P_/SCD``      core reset to gather port
func   typ_1p20V_25C    hold   +0.173     ``u_output_merge.u_line_buffer.write_data[22]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[22]``  near line buffer
func   fast_1p32V_m40C  setup  +2.721     ``scan_in[0]``                                                  ``u_lane0/scan_in[0]``                                                 scan to lane 0
func   fast_1p32V_m40C  setup  +2.805     ``scan_in[5]``                                                  ``u_lane2/scan_in[1]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.811     ``scan_in[4]``                                                  ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.865     ``u_bank_field.u_crossbar.select_bank[38]$_DFF_P_/Q``           ``scan_out[11]``                                                       return crossbar to scan
func   fast_1p32V_m40C  setup  +2.943     ``scan_in[1]``                                                  ``u_lane0/scan_in[1]``                                                 scan to lane 0
func   fast_1p32V_m40C  hold   +0.047     ``u_bank_field.now[1]$_DFF_PP0_/Q``                             ``u_bank_field.g_port[1].u_port.g_entry[0].stamp[1]$_DFF_P_/D``        bank field to gather port
func   fast_1p32V_m40C  hold   +0.064     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
func   fast_1p32V_m40C  hold   +0.065     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
func   fast_1p32V_m40C  hold   +0.066     ``u_bank_field.now[1]$_DFF_PP0_/Q``                             ``u_bank_field.g_port[1].u_port.g_entry[2].stamp[1]$_DFF_P_/D``        bank field to gather port
func   fast_1p32V_m40C  hold   +0.079     ``u_bank_field.g_port[1].u_port.g_entry[3].bank[4]$_DFF_P_/Q``  ``u_bank_field.u_crossbar.gr_data[3]$_DFF_P_/SCD``                     gather port to return crossbar
shift  slow_1p08V_125C  setup  +2.619     ``rst_n``                                                       ``spare_bank1_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.621     ``rst_n``                                                       ``spare_bank1_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.761     ``rst_n``                                                       ``u_bank_field.now[6]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  slow_1p08V_125C  setup  +2.763     ``rst_n``                                                       ``u_bank_field.now[7]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  slow_1p08V_125C  setup  +2.765     ``rst_n``                                                       ``u_bank_field.now[4]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  slow_1p08V_125C  hold   +0.269     ``u_output_merge.u_line_buffer.write_data[22]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[22]``  near line buffer
shift  slow_1p08V_125C  hold   +0.269     ``u_output_merge.u_line_buffer.write_data[4]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[4]``   near line buffer
shift  slow_1p08V_125C  hold   +0.276     ``u_output_merge.u_line_buffer.write_addr[4]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_ADDR[4]``  near line buffer
shift  slow_1p08V_125C  hold   +0.286     ``u_output_merge.u_line_buffer.write_data[11]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[11]``  near line buffer
shift  slow_1p08V_125C  hold   +0.287     ``u_source_writer.wr_data[13]$_DFFE_PP_/Q``                     ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[13]``             writer to bank SRAM
shift  typ_1p20V_25C    setup  +4.579     ``rst_n``                                                       ``spare_bank1_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.579     ``rst_n``                                                       ``spare_bank1_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.705     ``rst_n``                                                       ``u_bank_field.now[6]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  typ_1p20V_25C    setup  +4.706     ``rst_n``                                                       ``u_bank_field.now[4]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  typ_1p20V_25C    setup  +4.706     ``rst_n``                                                       ``u_source_writer.pixel_eol$_DFF_PP0_/RESET_B``                        core reset to writer
shift  typ_1p20V_25C    hold   +0.142     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
shift  typ_1p20V_25C    hold   +0.148     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
shift  typ_1p20V_25C    hold   +0.166     ``u_output_merge.u_line_buffer.write_addr[4]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_ADDR[4]``  near line buffer
shift  typ_1p20V_25C    hold   +0.169     ``u_core_reset.stage2$_DFF_PN0_/Q``                             ``u_bank_field.g_port[1].u_port.g_entry[3].addr[16]$_DFF_P_/SCD``      core reset to gather port
shift  typ_1p20V_25C    hold   +0.173     ``u_output_merge.u_line_buffer.write_data[22]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[22]``  near line buffer
shift  fast_1p32V_m40C  setup  +5.689     ``rst_n``                                                       ``spare_bank1_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.689     ``rst_n``                                                       ``spare_bank1_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.823     ``rst_n``                                                       ``u_bank_field.now[4]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  fast_1p32V_m40C  setup  +5.823     ``rst_n``                                                       ``u_source_writer.pixel_eol$_DFF_PP0_/RESET_B``                        core reset to writer
shift  fast_1p32V_m40C  setup  +5.824     ``rst_n``                                                       ``u_bank_field.now[3]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  fast_1p32V_m40C  hold   +0.047     ``u_bank_field.now[1]$_DFF_PP0_/Q``                             ``u_bank_field.g_port[1].u_port.g_entry[0].stamp[1]$_DFF_P_/D``        bank field to gather port
shift  fast_1p32V_m40C  hold   +0.064     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.065     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``       ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.066     ``u_bank_field.now[1]$_DFF_PP0_/Q``                             ``u_bank_field.g_port[1].u_port.g_entry[2].stamp[1]$_DFF_P_/D``        bank field to gather port
shift  fast_1p32V_m40C  hold   +0.079     ``u_bank_field.g_port[1].u_port.g_entry[3].bank[4]$_DFF_P_/Q``  ``u_bank_field.u_crossbar.gr_data[3]$_DFF_P_/SCD``                     gather port to return crossbar
=====  ===============  =====  =========  ==============================================================  =====================================================================  ==================================================================

wrp_top: read from build/signoff/wrp_top_eco (verdict FAIL)

=====  ===============  =====  =========  ===============================================================  =====================================================================  ===================================================================
mode   corner           check  slack, ns  start point                                                      end point                                                              stage
=====  ===============  =====  =========  ===============================================================  =====================================================================  ===================================================================
func   slow_1p08V_125C  setup  -0.114     ``u_bank_field.now[0]$_DFF_PP0_/Q``                              ``spare_bank0_flop_0/D``                                               bank field to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  setup  -0.018     ``u_bank_field.g_port[1].u_port.read_pointer[2]$_DFFE_PP0P_/Q``  ``spare_bank4_flop_0/D``                                               gather port to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  setup  +0.025     ``u_bank_field.g_port[2].u_port.read_pointer[1]$_DFFE_PP0P_/Q``  ``spare_port2_flop_0/D``                                               gather port to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  setup  +0.056     ``u_bank_field.g_port[1].u_port.read_pointer[2]$_DFFE_PP0P_/Q``  ``spare_bank0_flop_1/D``                                               gather port to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  setup  +0.071     ``u_bank_field.g_port[1].u_port.head_addr[2]$_DFF_P_/Q``         ``u_bank_field.g_port[2].u_port.read_pointer[0]$_DFFE_PP1P_/D``        gather port
func   slow_1p08V_125C  hold   +0.259     ``u_bank_field.g_bank[2].u_bank.read_data[15]$_DFF_P_/Q``        ``spare_bank2_flop_1/SCD``                                             bank read to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  hold   +0.268     ``u_output_merge.u_line_buffer.write_data[22]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[22]``  near line buffer
func   slow_1p08V_125C  hold   +0.269     ``u_output_merge.u_line_buffer.write_data[4]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[4]``   near line buffer
func   slow_1p08V_125C  hold   +0.270     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[9]$_DFF_P_/SCD``                 return crossbar
func   slow_1p08V_125C  hold   +0.272     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[46]$_DFF_P_/D``                  return crossbar
func   typ_1p20V_25C    setup  +2.184     ``scan_in[0]``                                                   ``u_lane0/scan_in[0]``                                                 scan to lane 0
func   typ_1p20V_25C    setup  +2.319     ``u_bank_field.u_crossbar.select_bank[38]$_DFF_P_/Q``            ``scan_out[11]``                                                       return crossbar to scan
func   typ_1p20V_25C    setup  +2.356     ``scan_in[5]``                                                   ``u_lane2/scan_in[1]``                                                 scan to lane 2
func   typ_1p20V_25C    setup  +2.357     ``scan_in[4]``                                                   ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   typ_1p20V_25C    setup  +2.538     ``scan_in[1]``                                                   ``u_lane0/scan_in[1]``                                                 scan to lane 0
func   typ_1p20V_25C    hold   +0.142     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
func   typ_1p20V_25C    hold   +0.148     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
func   typ_1p20V_25C    hold   +0.148     ``spare_bank1_flop_1/Q``                                         ``spare_bank1_flop_0/SCD``                                             spare flop, a late change register on the ECO layout
func   typ_1p20V_25C    hold   +0.158     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[9]$_DFF_P_/SCD``                 return crossbar
func   typ_1p20V_25C    hold   +0.158     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[46]$_DFF_P_/D``                  return crossbar
func   fast_1p32V_m40C  setup  +2.638     ``scan_in[0]``                                                   ``u_lane0/scan_in[0]``                                                 scan to lane 0
func   fast_1p32V_m40C  setup  +2.802     ``scan_in[5]``                                                   ``u_lane2/scan_in[1]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.808     ``scan_in[4]``                                                   ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.865     ``u_bank_field.u_crossbar.select_bank[38]$_DFF_P_/Q``            ``scan_out[11]``                                                       return crossbar to scan
func   fast_1p32V_m40C  setup  +2.930     ``scan_in[1]``                                                   ``u_lane0/scan_in[1]``                                                 scan to lane 0
func   fast_1p32V_m40C  hold   +0.056     ``spare_bank1_flop_1/Q``                                         ``spare_bank1_flop_0/SCD``                                             spare flop, a late change register on the ECO layout
func   fast_1p32V_m40C  hold   +0.064     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
func   fast_1p32V_m40C  hold   +0.065     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
func   fast_1p32V_m40C  hold   +0.071     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[9]$_DFF_P_/SCD``                 return crossbar
func   fast_1p32V_m40C  hold   +0.073     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[46]$_DFF_P_/D``                  return crossbar
shift  slow_1p08V_125C  setup  +1.898     ``rst_n``                                                        ``spare_bank1_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +1.901     ``rst_n``                                                        ``spare_bank1_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +1.971     ``rst_n``                                                        ``u_bank_field.now[6]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  slow_1p08V_125C  setup  +1.973     ``rst_n``                                                        ``u_bank_field.now[7]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  slow_1p08V_125C  setup  +1.974     ``rst_n``                                                        ``u_bank_field.now[4]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  slow_1p08V_125C  hold   +0.259     ``u_bank_field.g_bank[2].u_bank.read_data[15]$_DFF_P_/Q``        ``spare_bank2_flop_1/SCD``                                             bank read to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  hold   +0.269     ``u_output_merge.u_line_buffer.write_data[22]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[22]``  near line buffer
shift  slow_1p08V_125C  hold   +0.269     ``u_output_merge.u_line_buffer.write_data[4]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[4]``   near line buffer
shift  slow_1p08V_125C  hold   +0.270     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[9]$_DFF_P_/SCD``                 return crossbar
shift  slow_1p08V_125C  hold   +0.272     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[46]$_DFF_P_/D``                  return crossbar
shift  typ_1p20V_25C    setup  +4.101     ``rst_n``                                                        ``spare_bank1_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.103     ``rst_n``                                                        ``spare_bank1_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.187     ``rst_n``                                                        ``u_bank_field.now[6]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  typ_1p20V_25C    setup  +4.187     ``rst_n``                                                        ``u_bank_field.now[4]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  typ_1p20V_25C    setup  +4.188     ``rst_n``                                                        ``u_source_writer.pixel_eol$_DFF_PP0_/RESET_B``                        core reset to writer
shift  typ_1p20V_25C    hold   +0.142     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
shift  typ_1p20V_25C    hold   +0.148     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
shift  typ_1p20V_25C    hold   +0.148     ``spare_bank1_flop_1/Q``                                         ``spare_bank1_flop_0/SCD``                                             spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    hold   +0.158     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[9]$_DFF_P_/SCD``                 return crossbar
shift  typ_1p20V_25C    hold   +0.158     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[46]$_DFF_P_/D``                  return crossbar
shift  fast_1p32V_m40C  setup  +5.354     ``rst_n``                                                        ``spare_bank1_flop_1/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.355     ``rst_n``                                                        ``spare_bank1_flop_0/RESET_B``                                         core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.468     ``rst_n``                                                        ``u_bank_field.now[3]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  fast_1p32V_m40C  setup  +5.469     ``rst_n``                                                        ``u_bank_field.now[4]$_DFF_PP0_/RESET_B``                              core reset to bank field
shift  fast_1p32V_m40C  setup  +5.469     ``rst_n``                                                        ``u_source_writer.pixel_eol$_DFF_PP0_/RESET_B``                        core reset to writer
shift  fast_1p32V_m40C  hold   +0.056     ``spare_bank1_flop_1/Q``                                         ``spare_bank1_flop_0/SCD``                                             spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  hold   +0.064     ``u_output_merge.u_line_buffer.write_data[19]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[19]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.065     ``u_output_merge.u_line_buffer.write_data[23]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[23]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.071     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[9]$_DFF_P_/SCD``                 return crossbar
shift  fast_1p32V_m40C  hold   +0.073     ``u_bank_field.u_crossbar.issue_bank[46]$_DFF_P_/Q``             ``u_bank_field.u_crossbar.select_bank[46]$_DFF_P_/D``                  return crossbar
=====  ===============  =====  =========  ===============================================================  =====================================================================  ===================================================================

