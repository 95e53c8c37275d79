wrp_top: read from build/signoff/wrp_top (verdict FAIL)

=====  ===============  =====  =========  ================================================================  ====================================================================  ============================================
mode   corner           check  slack, ns  start point                                                       end point                                                             stage
=====  ===============  =====  =========  ================================================================  ====================================================================  ============================================
func   slow_1p08V_125C  setup  +0.097     ``u_bank_field.g_port[1].u_port.head_addr[2]$_DFF_P_/Q``          ``u_bank_field.g_port[1].u_port.u_head_gate.u_cell/GATE``             gather port
func   slow_1p08V_125C  setup  +0.198     ``u_bank_field.g_port[1].u_port.head_addr[20]$_DFF_P_/Q``         ``u_bank_field.g_port[2].u_port.u_head_gate.u_cell/GATE``             gather port
func   slow_1p08V_125C  setup  +0.232     ``u_bank_field.g_bank[2].u_bank.u_sram.u_macro/B_DOUT[0]``        ``u_bank_field.g_bank[2].u_bank.read_data[0]$_DFF_P_/D``              bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.243     ``u_bank_field.g_bank[2].u_bank.u_sram.u_macro/B_DOUT[2]``        ``u_bank_field.g_bank[2].u_bank.read_data[2]$_DFF_P_/D``              bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.244     ``u_bank_field.g_bank[2].u_bank.u_sram.u_macro/B_DOUT[31]``       ``u_bank_field.g_bank[2].u_bank.read_data[31]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  hold   +0.239     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``             writer to bank SRAM
func   slow_1p08V_125C  hold   +0.268     ``u_bank_field.g_port[3].u_port.g_entry[1].row_valid$_DFF_P_/Q``  ``u_bank_field.g_port[3].u_port.g_entry[3].row_valid$_DFF_P_/SCD``    gather port
func   slow_1p08V_125C  hold   +0.270     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``          ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   slow_1p08V_125C  hold   +0.280     ``u_bank_field.g_port[3].u_port.g_entry[1].addr[0]$_DFF_P_/Q``    ``u_bank_field.g_port[3].u_port.g_entry[3].addr[2]$_DFF_P_/SCD``      gather port
func   slow_1p08V_125C  hold   +0.282     ``u_bank_field.g_port[3].u_port.g_entry[1].bank[11]$_DFF_P_/Q``   ``u_line_sequencer.done_seen[2]$_DFF_PP0_/SCD``                       gather port to line sequencer
func   typ_1p20V_25C    setup  +2.111     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                                scan to lane 2
func   typ_1p20V_25C    setup  +2.273     ``vout_ready``                                                    ``u_output_merge.vout_data[1]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.275     ``vout_ready``                                                    ``u_output_merge.vout_data[18]$_DFFE_PP_/D``                          video out to merge
func   typ_1p20V_25C    setup  +2.277     ``vout_ready``                                                    ``u_output_merge.vout_data[19]$_DFFE_PP_/D``                          video out to merge
func   typ_1p20V_25C    setup  +2.277     ``vout_ready``                                                    ``u_output_merge.vout_data[10]$_DFFE_PP_/D``                          video out to merge
func   typ_1p20V_25C    hold   +0.103     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``          ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   typ_1p20V_25C    hold   +0.142     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
func   typ_1p20V_25C    hold   +0.148     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``            writer to bank SRAM
func   typ_1p20V_25C    hold   +0.151     ``u_source_writer.wr_data[27]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[27]``            writer to bank SRAM
func   typ_1p20V_25C    hold   +0.152     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
func   fast_1p32V_m40C  setup  +2.724     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                                scan to lane 2
func   fast_1p32V_m40C  setup  +2.812     ``u_lane2/scan_out[0]``                                           ``scan_out[4]``                                                       lane 2 to scan
func   fast_1p32V_m40C  setup  +2.892     ``u_lane0/scan_out[0]``                                           ``scan_out[0]``                                                       lane 0 to scan
func   fast_1p32V_m40C  setup  +2.896     ``u_bank_field.u_crossbar.select_bank[36]$_DFF_P_/Q``             ``scan_out[11]``                                                      return crossbar to scan
func   fast_1p32V_m40C  setup  +2.925     ``scan_in[5]``                                                    ``u_lane2/scan_in[1]``                                                scan to lane 2
func   fast_1p32V_m40C  hold   +0.030     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``          ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   fast_1p32V_m40C  hold   +0.062     ``u_source_writer.wr_data[27]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[27]``            writer to bank SRAM
func   fast_1p32V_m40C  hold   +0.065     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
func   fast_1p32V_m40C  hold   +0.076     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``            writer to bank SRAM
func   fast_1p32V_m40C  hold   +0.077     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
shift  slow_1p08V_125C  setup  +0.827     ``rst_n``                                                         ``u_bank_field.u_crossbar.select_valid[9]$_DFF_PP0_/RESET_B``         core reset to return crossbar
shift  slow_1p08V_125C  setup  +0.830     ``rst_n``                                                         ``u_bank_field.u_crossbar.select_valid[10]$_DFF_PP0_/RESET_B``        core reset to return crossbar
shift  slow_1p08V_125C  setup  +0.846     ``rst_n``                                                         ``u_line_sequencer.near_line[8]$_DFFE_PP0P_/RESET_B``                 core reset to line sequencer
shift  slow_1p08V_125C  setup  +0.847     ``rst_n``                                                         ``u_line_sequencer.near_line[3]$_DFFE_PP0P_/RESET_B``                 core reset to line sequencer
shift  slow_1p08V_125C  setup  +0.847     ``rst_n``                                                         ``u_line_sequencer.near_line[6]$_DFFE_PP0P_/RESET_B``                 core reset to line sequencer
shift  slow_1p08V_125C  hold   +0.239     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``             writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.268     ``u_bank_field.g_port[3].u_port.g_entry[1].row_valid$_DFF_P_/Q``  ``u_bank_field.g_port[3].u_port.g_entry[3].row_valid$_DFF_P_/SCD``    gather port
shift  slow_1p08V_125C  hold   +0.270     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``          ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  slow_1p08V_125C  hold   +0.280     ``u_bank_field.g_port[3].u_port.g_entry[1].addr[0]$_DFF_P_/Q``    ``u_bank_field.g_port[3].u_port.g_entry[3].addr[2]$_DFF_P_/SCD``      gather port
shift  slow_1p08V_125C  hold   +0.282     ``u_bank_field.g_port[3].u_port.g_entry[1].bank[11]$_DFF_P_/Q``   ``u_line_sequencer.done_seen[2]$_DFF_PP0_/SCD``                       gather port to line sequencer
shift  typ_1p20V_25C    setup  +3.360     ``rst_n``                                                         ``u_bank_field.u_crossbar.select_valid[9]$_DFF_PP0_/RESET_B``         core reset to return crossbar
shift  typ_1p20V_25C    setup  +3.361     ``rst_n``                                                         ``u_bank_field.u_crossbar.select_valid[10]$_DFF_PP0_/RESET_B``        core reset to return crossbar
shift  typ_1p20V_25C    setup  +3.370     ``rst_n``                                                         ``u_line_sequencer.near_line[8]$_DFFE_PP0P_/RESET_B``                 core reset to line sequencer
shift  typ_1p20V_25C    setup  +3.370     ``rst_n``                                                         ``u_line_sequencer.near_line[3]$_DFFE_PP0P_/RESET_B``                 core reset to line sequencer
shift  typ_1p20V_25C    setup  +3.370     ``rst_n``                                                         ``u_line_sequencer.near_line[6]$_DFFE_PP0P_/RESET_B``                 core reset to line sequencer
shift  typ_1p20V_25C    hold   +0.103     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``          ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  typ_1p20V_25C    hold   +0.142     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.148     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``            writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.151     ``u_source_writer.wr_data[27]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[27]``            writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.152     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
shift  fast_1p32V_m40C  setup  +4.738     ``rst_n``                                                         ``near_wr_last_rows[1]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  fast_1p32V_m40C  setup  +4.739     ``rst_n``                                                         ``near_wr_last_rows[2]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  fast_1p32V_m40C  setup  +4.739     ``rst_n``                                                         ``near_wr_last_rows[0]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  fast_1p32V_m40C  setup  +4.739     ``rst_n``                                                         ``near_wr_last_rows[3]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  fast_1p32V_m40C  setup  +4.739     ``rst_n``                                                         ``near_wr_last_rows[4]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  fast_1p32V_m40C  hold   +0.030     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``          ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.062     ``u_source_writer.wr_data[27]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[27]``            writer to bank SRAM
shift  fast_1p32V_m40C  hold   +0.065     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
shift  fast_1p32V_m40C  hold   +0.076     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``            writer to bank SRAM
shift  fast_1p32V_m40C  hold   +0.077     ``u_source_writer.wr_data[30]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[30]``            writer to bank SRAM
=====  ===============  =====  =========  ================================================================  ====================================================================  ============================================

wrp_top: read from build/signoff/wrp_top_eco (verdict FAIL)

=====  ===============  =====  =========  ===============================================================  =====================================================================  ===================================================================
mode   corner           check  slack, ns  start point                                                      end point                                                              stage
=====  ===============  =====  =========  ===============================================================  =====================================================================  ===================================================================
func   slow_1p08V_125C  setup  -0.460     ``spare_port1_flop_0/Q``                                         ``u_bank_field.g_port[3].u_port.u_head_gate.u_cell/GATE``              spare flop, a late change register on the ECO layout to gather port
func   slow_1p08V_125C  setup  -0.436     ``u_core_reset.stage2$_DFF_PN0_/Q``                              ``u_line_sequencer.busy[0]$_DFF_PP0_/RESET_B``                         core reset to line sequencer
func   slow_1p08V_125C  setup  -0.436     ``u_core_reset.stage2$_DFF_PN0_/Q``                              ``u_line_sequencer.busy[1]$_DFF_PP0_/RESET_B``                         core reset to line sequencer
func   slow_1p08V_125C  setup  -0.422     ``u_bank_field.g_port[1].u_port.read_pointer[2]$_DFFE_PP0P_/Q``  ``spare_port1_flop_0/D``                                               gather port to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  setup  -0.411     ``u_core_reset.stage2$_DFF_PN0_/Q``                              ``u_output_merge.u_line_buffer.reserved[0]$_DFF_PP0_/RESET_B``         core reset to near line buffer
func   slow_1p08V_125C  hold   +0.236     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``              writer to bank SRAM
func   slow_1p08V_125C  hold   +0.246     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[14]``  near line buffer
func   slow_1p08V_125C  hold   +0.277     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[14]``  near line buffer
func   slow_1p08V_125C  hold   +0.299     ``u_bank_field.g_port[3].u_port.g_entry[1].stamp[4]$_DFF_P_/Q``  ``u_bank_field.g_port[3].u_port.g_entry[4].stamp[7]$_DFF_P_/SCD``      gather port
func   slow_1p08V_125C  hold   +0.310     ``u_output_merge.u_line_buffer.write_addr[1]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_ADDR[1]``  near line buffer
func   typ_1p20V_25C    setup  +1.886     ``scan_in[4]``                                                   ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   typ_1p20V_25C    setup  +2.194     ``vout_ready``                                                   ``u_output_merge.vout_data[1]$_DFFE_PP_/D``                            video out to merge
func   typ_1p20V_25C    setup  +2.200     ``vout_ready``                                                   ``u_output_merge.vout_data[18]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.204     ``vout_ready``                                                   ``u_output_merge.vout_data[10]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    setup  +2.205     ``vout_ready``                                                   ``u_output_merge.vout_data[19]$_DFFE_PP_/D``                           video out to merge
func   typ_1p20V_25C    hold   +0.118     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[14]``  near line buffer
func   typ_1p20V_25C    hold   +0.130     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[14]``  near line buffer
func   typ_1p20V_25C    hold   +0.157     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``              writer to bank SRAM
func   typ_1p20V_25C    hold   +0.157     ``u_output_merge.u_line_buffer.write_data[1]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[1]``   near line buffer
func   typ_1p20V_25C    hold   +0.161     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                      ``u_bank_field.g_port[2].u_port.g_entry[1].stamp[6]$_DFF_P_/SCD``      writer to gather port
func   fast_1p32V_m40C  setup  +2.595     ``scan_in[4]``                                                   ``u_lane2/scan_in[0]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.817     ``scan_in[5]``                                                   ``u_lane2/scan_in[1]``                                                 scan to lane 2
func   fast_1p32V_m40C  setup  +2.874     ``u_lane2/scan_out[0]``                                          ``scan_out[4]``                                                        lane 2 to scan
func   fast_1p32V_m40C  setup  +2.904     ``scan_in[0]``                                                   ``u_lane0/scan_in[0]``                                                 scan to lane 0
func   fast_1p32V_m40C  setup  +2.911     ``u_bank_field.u_crossbar.select_bank[36]$_DFF_P_/Q``            ``scan_out[11]``                                                       return crossbar to scan
func   fast_1p32V_m40C  hold   +0.049     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[14]``  near line buffer
func   fast_1p32V_m40C  hold   +0.067     ``u_output_merge.u_line_buffer.write_data[1]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[1]``   near line buffer
func   fast_1p32V_m40C  hold   +0.068     ``scan_in[14]``                                                  ``u_bank_field.g_port[2].u_port.g_entry[3].addr[17]$_DFF_P_/SCD``      scan to gather port
func   fast_1p32V_m40C  hold   +0.069     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                      ``u_bank_field.g_port[2].u_port.g_entry[1].stamp[6]$_DFF_P_/SCD``      writer to gather port
func   fast_1p32V_m40C  hold   +0.072     ``overrun_seen[3]$_DFF_PP0_/Q``                                  ``u_bank_field.g_port[1].u_port.g_entry[0].addr[26]$_DFF_P_/SCD``      overrun status to gather port
shift  slow_1p08V_125C  setup  -1.235     ``rst_n``                                                        ``u_output_merge.u_line_buffer.reserved[0]$_DFF_PP0_/RESET_B``         core reset to near line buffer
shift  slow_1p08V_125C  setup  -1.234     ``rst_n``                                                        ``u_line_sequencer.pending[0]$_DFF_PP0_/RESET_B``                      core reset to line sequencer
shift  slow_1p08V_125C  setup  -1.234     ``rst_n``                                                        ``u_output_merge.u_line_buffer.read_enable[1]$_DFF_PP0_/RESET_B``      core reset to near line buffer
shift  slow_1p08V_125C  setup  -1.234     ``rst_n``                                                        ``u_line_sequencer.busy[0]$_DFF_PP0_/RESET_B``                         core reset to line sequencer
shift  slow_1p08V_125C  setup  -1.234     ``rst_n``                                                        ``u_line_sequencer.busy[1]$_DFF_PP0_/RESET_B``                         core reset to line sequencer
shift  slow_1p08V_125C  hold   +0.236     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``              writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.246     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[14]``  near line buffer
shift  slow_1p08V_125C  hold   +0.277     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[14]``  near line buffer
shift  slow_1p08V_125C  hold   +0.299     ``u_bank_field.g_port[3].u_port.g_entry[1].stamp[4]$_DFF_P_/Q``  ``u_bank_field.g_port[3].u_port.g_entry[4].stamp[7]$_DFF_P_/SCD``      gather port
shift  slow_1p08V_125C  hold   +0.310     ``u_output_merge.u_line_buffer.write_addr[1]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_ADDR[1]``  near line buffer
shift  typ_1p20V_25C    setup  +1.839     ``rst_n``                                                        ``u_output_merge.u_line_buffer.reserved[0]$_DFF_PP0_/RESET_B``         core reset to near line buffer
shift  typ_1p20V_25C    setup  +1.839     ``rst_n``                                                        ``u_line_sequencer.pending[0]$_DFF_PP0_/RESET_B``                      core reset to line sequencer
shift  typ_1p20V_25C    setup  +1.840     ``rst_n``                                                        ``u_output_merge.u_line_buffer.read_enable[1]$_DFF_PP0_/RESET_B``      core reset to near line buffer
shift  typ_1p20V_25C    setup  +1.841     ``rst_n``                                                        ``u_output_merge.u_line_buffer.read_enable[0]$_DFF_PP0_/RESET_B``      core reset to near line buffer
shift  typ_1p20V_25C    setup  +1.841     ``rst_n``                                                        ``u_line_sequencer.busy[0]$_DFF_PP0_/RESET_B``                         core reset to line sequencer
shift  typ_1p20V_25C    hold   +0.117     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[14]``  near line buffer
shift  typ_1p20V_25C    hold   +0.130     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/A_DIN[14]``  near line buffer
shift  typ_1p20V_25C    hold   +0.157     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``              writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.157     ``u_output_merge.u_line_buffer.write_data[1]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[1]``   near line buffer
shift  typ_1p20V_25C    hold   +0.161     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                      ``u_bank_field.g_port[2].u_port.g_entry[1].stamp[6]$_DFF_P_/SCD``      writer to gather port
shift  fast_1p32V_m40C  setup  +3.614     ``rst_n``                                                        ``u_output_merge.u_line_buffer.reserved[0]$_DFF_PP0_/RESET_B``         core reset to near line buffer
shift  fast_1p32V_m40C  setup  +3.614     ``rst_n``                                                        ``u_line_sequencer.pending[0]$_DFF_PP0_/RESET_B``                      core reset to line sequencer
shift  fast_1p32V_m40C  setup  +3.614     ``rst_n``                                                        ``u_output_merge.u_line_buffer.read_enable[1]$_DFF_PP0_/RESET_B``      core reset to near line buffer
shift  fast_1p32V_m40C  setup  +3.615     ``rst_n``                                                        ``u_output_merge.u_line_buffer.read_enable[0]$_DFF_PP0_/RESET_B``      core reset to near line buffer
shift  fast_1p32V_m40C  setup  +3.616     ``rst_n``                                                        ``u_bank_field.g_bank[15].u_bank.read_done$_DFF_PP0_/RESET_B``         core reset to bank read
shift  fast_1p32V_m40C  hold   +0.049     ``u_output_merge.u_line_buffer.write_data[14]$_DFF_P_/Q``        ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[14]``  near line buffer
shift  fast_1p32V_m40C  hold   +0.067     ``u_output_merge.u_line_buffer.write_data[1]$_DFF_P_/Q``         ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[1]``   near line buffer
shift  fast_1p32V_m40C  hold   +0.068     ``scan_in[14]``                                                  ``u_bank_field.g_port[2].u_port.g_entry[3].addr[17]$_DFF_P_/SCD``      scan to gather port
shift  fast_1p32V_m40C  hold   +0.069     ``u_source_writer.wr_data[10]$_DFFE_PP_/Q``                      ``u_bank_field.g_port[2].u_port.g_entry[1].stamp[6]$_DFF_P_/SCD``      writer to gather port
shift  fast_1p32V_m40C  hold   +0.072     ``overrun_seen[3]$_DFF_PP0_/Q``                                  ``u_bank_field.g_port[1].u_port.g_entry[0].addr[26]$_DFF_P_/SCD``      overrun status to gather port
=====  ===============  =====  =========  ===============================================================  =====================================================================  ===================================================================

