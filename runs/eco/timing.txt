wrp_top: read from build/signoff/wrp_top (verdict OPEN)

=====  ===============  =====  =========  ================================================================  ==============================================================  ==================================================================
mode   corner           check  slack, ns  start point                                                       end point                                                       stage
=====  ===============  =====  =========  ================================================================  ==============================================================  ==================================================================
func   slow_1p08V_125C  setup  +0.071     ``u_source_writer.wr_data[12]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[3].u_bank.u_sram.u_macro/A_DIN[12]``      writer to bank SRAM
func   slow_1p08V_125C  setup  +0.154     ``u_source_writer.wr_data[12]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[7].u_bank.u_sram.u_macro/A_DIN[12]``      writer to bank SRAM
func   slow_1p08V_125C  setup  +0.154     ``u_bank_field.g_bank[9].u_bank.u_sram.u_macro/B_DOUT[11]``       ``u_bank_field.g_bank[9].u_bank.read_data[11]$_DFF_P_/D``       bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.154     ``u_bank_field.g_bank[9].u_bank.u_sram.u_macro/B_DOUT[9]``        ``u_bank_field.g_bank[9].u_bank.read_data[9]$_DFF_P_/D``        bank SRAM to bank read
func   slow_1p08V_125C  setup  +0.157     ``u_bank_field.g_bank[9].u_bank.u_sram.u_macro/B_DOUT[10]``       ``u_bank_field.g_bank[9].u_bank.read_data[10]$_DFF_P_/D``       bank SRAM to bank read
func   slow_1p08V_125C  hold   +0.272     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
func   slow_1p08V_125C  hold   +0.274     ``u_bank_field.g_port[0].u_port.g_entry[3].addr[18]$_DFF_P_/Q``   ``u_bank_field.g_port[0].u_port.occupancy[3]$_DFFE_PP0P_/SCD``  gather port
func   slow_1p08V_125C  hold   +0.278     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
func   slow_1p08V_125C  hold   +0.288     ``u_bank_field.g_port[1].u_port.g_entry[2].addr[14]$_DFF_P_/Q``   ``u_bank_field.g_port[1].u_port.head_addr[5]$_DFF_P_/SCD``      gather port
func   slow_1p08V_125C  hold   +0.293     ``u_bank_field.g_port[0].u_port.g_entry[4].row_valid$_DFF_P_/Q``  ``u_bank_field.g_port[2].u_port.head_select[5]$_DFF_P_/SCD``    gather port
func   typ_1p20V_25C    setup  +2.212     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                          scan to lane 2
func   typ_1p20V_25C    setup  +2.296     ``u_source_writer.wr_rows[0]$_DFFE_PP0P_/Q``                      ``scan_out[11]``                                                writer to scan
func   typ_1p20V_25C    setup  +2.373     ``vout_ready``                                                    ``u_output_merge.skid_data[4]$_DFFE_PP_/D``                     video out to merge
func   typ_1p20V_25C    setup  +2.374     ``vout_ready``                                                    ``u_output_merge.skid_data[17]$_DFFE_PP_/D``                    video out to merge
func   typ_1p20V_25C    setup  +2.377     ``vout_ready``                                                    ``u_output_merge.skid_data[13]$_DFFE_PP_/D``                    video out to merge
func   typ_1p20V_25C    hold   +0.141     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
func   typ_1p20V_25C    hold   +0.142     ``u_source_writer.wr_addr[0]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_ADDR[0]``      writer to bank SRAM
func   typ_1p20V_25C    hold   +0.147     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                         ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
func   typ_1p20V_25C    hold   +0.157     ``u_bank_field.g_port[3].u_port.g_entry[1].addr[25]$_DFF_P_/Q``   ``u_bank_field.g_bank[13].u_bank.read_data[28]$_DFF_P_/SCD``    gather port to bank read
func   typ_1p20V_25C    hold   +0.158     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
func   fast_1p32V_m40C  setup  +2.682     ``scan_in[4]``                                                    ``u_lane2/scan_in[0]``                                          scan to lane 2
func   fast_1p32V_m40C  setup  +2.827     ``u_source_writer.wr_rows[0]$_DFFE_PP0P_/Q``                      ``scan_out[11]``                                                writer to scan
func   fast_1p32V_m40C  setup  +2.860     ``scan_in[1]``                                                    ``u_lane0/scan_in[1]``                                          scan to lane 0
func   fast_1p32V_m40C  setup  +2.866     ``u_lane2/scan_out[0]``                                           ``scan_out[4]``                                                 lane 2 to scan
func   fast_1p32V_m40C  setup  +2.989     ``u_lane0/scan_out[1]``                                           ``scan_out[1]``                                                 lane 0 to scan
func   fast_1p32V_m40C  hold   +0.043     ``u_source_writer.wr_addr[0]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_ADDR[0]``      writer to bank SRAM
func   fast_1p32V_m40C  hold   +0.044     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                         ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
func   fast_1p32V_m40C  hold   +0.049     ``u_output_merge.line[2]$_DFFE_PP0P_/Q``                          ``u_output_merge.u_line_buffer.read_data[46]$_DFF_P_/SCD``      merge to near line buffer
func   fast_1p32V_m40C  hold   +0.054     ``u_output_merge.line[4]$_DFFE_PP0P_/Q``                          ``u_bank_field.g_bank[11].u_bank.read_data[25]$_DFF_P_/SCD``    merge to bank read
func   fast_1p32V_m40C  hold   +0.057     ``u_line_sequencer.pending[0]$_DFF_PP0_/Q``                       ``u_bank_field.g_bank[11].u_bank.read_data[14]$_DFF_P_/SCD``    line sequencer to bank read
shift  slow_1p08V_125C  setup  +2.992     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.992     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +3.000     ``rst_n``                                                         ``spare_bank10_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +3.091     ``rst_n``                                                         ``spare_bank13_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +3.091     ``rst_n``                                                         ``spare_bank13_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  hold   +0.272     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.274     ``u_bank_field.g_port[0].u_port.g_entry[3].addr[18]$_DFF_P_/Q``   ``u_bank_field.g_port[0].u_port.occupancy[3]$_DFFE_PP0P_/SCD``  gather port
shift  slow_1p08V_125C  hold   +0.278     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.288     ``u_bank_field.g_port[1].u_port.g_entry[2].addr[14]$_DFF_P_/Q``   ``u_bank_field.g_port[1].u_port.head_addr[5]$_DFF_P_/SCD``      gather port
shift  slow_1p08V_125C  hold   +0.293     ``u_bank_field.g_port[0].u_port.g_entry[4].row_valid$_DFF_P_/Q``  ``u_bank_field.g_port[2].u_port.head_select[5]$_DFF_P_/SCD``    gather port
shift  typ_1p20V_25C    setup  +4.811     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.812     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.819     ``rst_n``                                                         ``spare_bank10_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.889     ``rst_n``                                                         ``spare_bank13_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.889     ``rst_n``                                                         ``spare_bank13_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    hold   +0.141     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.142     ``u_source_writer.wr_addr[0]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_ADDR[0]``      writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.147     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                         ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
shift  typ_1p20V_25C    hold   +0.157     ``u_bank_field.g_port[3].u_port.g_entry[1].addr[25]$_DFF_P_/Q``   ``u_bank_field.g_bank[13].u_bank.read_data[28]$_DFF_P_/SCD``    gather port to bank read
shift  typ_1p20V_25C    hold   +0.158     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
shift  fast_1p32V_m40C  setup  +5.843     ``rst_n``                                                         ``spare_bank14_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.843     ``rst_n``                                                         ``spare_bank14_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.851     ``rst_n``                                                         ``spare_bank10_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.925     ``rst_n``                                                         ``spare_bank13_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.925     ``rst_n``                                                         ``spare_bank13_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  hold   +0.043     ``u_source_writer.wr_addr[0]$_DFFE_PP_/Q``                        ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_ADDR[0]``      writer to bank SRAM
shift  fast_1p32V_m40C  hold   +0.044     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                         ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
shift  fast_1p32V_m40C  hold   +0.049     ``u_output_merge.line[2]$_DFFE_PP0P_/Q``                          ``u_output_merge.u_line_buffer.read_data[46]$_DFF_P_/SCD``      merge to near line buffer
shift  fast_1p32V_m40C  hold   +0.054     ``u_output_merge.line[4]$_DFFE_PP0P_/Q``                          ``u_bank_field.g_bank[11].u_bank.read_data[25]$_DFF_P_/SCD``    merge to bank read
shift  fast_1p32V_m40C  hold   +0.057     ``u_line_sequencer.pending[0]$_DFF_PP0_/Q``                       ``u_bank_field.g_bank[11].u_bank.read_data[14]$_DFF_P_/SCD``    line sequencer to bank read
=====  ===============  =====  =========  ================================================================  ==============================================================  ==================================================================

wrp_top: read from build/signoff/wrp_top_eco (verdict OPEN)

=====  ===============  =====  =========  ===============================================================  ==============================================================  ===================================================================
mode   corner           check  slack, ns  start point                                                      end point                                                       stage
=====  ===============  =====  =========  ===============================================================  ==============================================================  ===================================================================
func   slow_1p08V_125C  setup  -0.064     ``u_bank_field.g_port[3].u_port.head_pending[2]$_DFF_PP0_/Q``    ``u_bank_field.g_port[0].u_port.credits_owed[0]$_DFF_PP0_/D``   gather port
func   slow_1p08V_125C  setup  -0.056     ``u_bank_field.g_port[3].u_port.head_pending[2]$_DFF_PP0_/Q``    ``u_bank_field.g_port[3].u_port.u_head_gate.u_cell/GATE``       gather port
func   slow_1p08V_125C  setup  -0.049     ``u_bank_field.g_port[1].u_port.head_addr[11]$_DFF_P_/Q``        ``u_bank_field.g_port[1].u_port.u_head_gate.u_cell/GATE``       gather port
func   slow_1p08V_125C  setup  -0.046     ``u_source_writer.wr_data[12]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[3].u_bank.u_sram.u_macro/A_DIN[12]``      writer to bank SRAM
func   slow_1p08V_125C  setup  -0.024     ``u_bank_field.g_port[3].u_port.head_pending[2]$_DFF_PP0_/Q``    ``u_bank_field.g_port[0].u_port.credits_owed[1]$_DFF_PP1_/D``   gather port
func   slow_1p08V_125C  hold   +0.198     ``u_bank_field.g_port[0].u_port.g_entry[3].bank[11]$_DFF_P_/Q``  ``spare_port0_flop_1/SCD``                                      gather port to spare flop, a late change register on the ECO layout
func   slow_1p08V_125C  hold   +0.223     ``u_bank_field.g_port[0].u_port.g_entry[3].addr[18]$_DFF_P_/Q``  ``u_bank_field.g_port[0].u_port.occupancy[3]$_DFFE_PP0P_/SCD``  gather port
func   slow_1p08V_125C  hold   +0.242     ``u_bank_field.g_port[0].u_port.g_entry[2].bank[7]$_DFF_P_/Q``   ``u_bank_field.g_port[0].u_port.occupancy[4]$_DFFE_PP0P_/SCD``  gather port
func   slow_1p08V_125C  hold   +0.262     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
func   slow_1p08V_125C  hold   +0.278     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
func   typ_1p20V_25C    setup  +2.199     ``scan_in[4]``                                                   ``u_lane2/scan_in[0]``                                          scan to lane 2
func   typ_1p20V_25C    setup  +2.299     ``u_source_writer.wr_rows[0]$_DFFE_PP0P_/Q``                     ``scan_out[11]``                                                writer to scan
func   typ_1p20V_25C    setup  +2.370     ``vout_ready``                                                   ``u_output_merge.skid_data[4]$_DFFE_PP_/D``                     video out to merge
func   typ_1p20V_25C    setup  +2.371     ``vout_ready``                                                   ``u_output_merge.skid_data[17]$_DFFE_PP_/D``                    video out to merge
func   typ_1p20V_25C    setup  +2.373     ``vout_ready``                                                   ``u_output_merge.skid_data[13]$_DFFE_PP_/D``                    video out to merge
func   typ_1p20V_25C    hold   +0.129     ``u_bank_field.g_port[0].u_port.g_entry[3].bank[11]$_DFF_P_/Q``  ``spare_port0_flop_1/SCD``                                      gather port to spare flop, a late change register on the ECO layout
func   typ_1p20V_25C    hold   +0.142     ``u_bank_field.g_port[0].u_port.g_entry[3].addr[18]$_DFF_P_/Q``  ``u_bank_field.g_port[0].u_port.occupancy[3]$_DFFE_PP0P_/SCD``  gather port
func   typ_1p20V_25C    hold   +0.142     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
func   typ_1p20V_25C    hold   +0.144     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
func   typ_1p20V_25C    hold   +0.147     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                        ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
func   fast_1p32V_m40C  setup  +2.674     ``scan_in[4]``                                                   ``u_lane2/scan_in[0]``                                          scan to lane 2
func   fast_1p32V_m40C  setup  +2.829     ``u_source_writer.wr_rows[0]$_DFFE_PP0P_/Q``                     ``scan_out[11]``                                                writer to scan
func   fast_1p32V_m40C  setup  +2.840     ``scan_in[1]``                                                   ``u_lane0/scan_in[1]``                                          scan to lane 0
func   fast_1p32V_m40C  setup  +2.869     ``u_lane2/scan_out[0]``                                          ``scan_out[4]``                                                 lane 2 to scan
func   fast_1p32V_m40C  setup  +2.986     ``scan_in[5]``                                                   ``u_lane2/scan_in[1]``                                          scan to lane 2
func   fast_1p32V_m40C  hold   +0.044     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                        ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
func   fast_1p32V_m40C  hold   +0.049     ``u_output_merge.line[2]$_DFFE_PP0P_/Q``                         ``u_output_merge.u_line_buffer.read_data[46]$_DFF_P_/SCD``      merge to near line buffer
func   fast_1p32V_m40C  hold   +0.052     ``u_source_writer.wr_addr[0]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_ADDR[0]``      writer to bank SRAM
func   fast_1p32V_m40C  hold   +0.054     ``u_output_merge.line[4]$_DFFE_PP0P_/Q``                         ``u_bank_field.g_bank[11].u_bank.read_data[25]$_DFF_P_/SCD``    merge to bank read
func   fast_1p32V_m40C  hold   +0.057     ``u_line_sequencer.pending[0]$_DFF_PP0_/Q``                      ``u_bank_field.g_bank[11].u_bank.read_data[14]$_DFF_P_/SCD``    line sequencer to bank read
shift  slow_1p08V_125C  setup  +2.963     ``rst_n``                                                        ``spare_bank14_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.963     ``rst_n``                                                        ``spare_bank14_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +2.971     ``rst_n``                                                        ``spare_bank10_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +3.030     ``rst_n``                                                        ``spare_bank13_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  setup  +3.030     ``rst_n``                                                        ``spare_bank13_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  hold   +0.198     ``u_bank_field.g_port[0].u_port.g_entry[3].bank[11]$_DFF_P_/Q``  ``spare_port0_flop_1/SCD``                                      gather port to spare flop, a late change register on the ECO layout
shift  slow_1p08V_125C  hold   +0.223     ``u_bank_field.g_port[0].u_port.g_entry[3].addr[18]$_DFF_P_/Q``  ``u_bank_field.g_port[0].u_port.occupancy[3]$_DFFE_PP0P_/SCD``  gather port
shift  slow_1p08V_125C  hold   +0.242     ``u_bank_field.g_port[0].u_port.g_entry[2].bank[7]$_DFF_P_/Q``   ``u_bank_field.g_port[0].u_port.occupancy[4]$_DFFE_PP0P_/SCD``  gather port
shift  slow_1p08V_125C  hold   +0.262     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
shift  slow_1p08V_125C  hold   +0.278     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
shift  typ_1p20V_25C    setup  +4.789     ``rst_n``                                                        ``spare_bank14_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.789     ``rst_n``                                                        ``spare_bank14_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.797     ``rst_n``                                                        ``spare_bank10_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.846     ``rst_n``                                                        ``spare_bank13_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    setup  +4.846     ``rst_n``                                                        ``spare_bank13_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    hold   +0.129     ``u_bank_field.g_port[0].u_port.g_entry[3].bank[11]$_DFF_P_/Q``  ``spare_port0_flop_1/SCD``                                      gather port to spare flop, a late change register on the ECO layout
shift  typ_1p20V_25C    hold   +0.142     ``u_bank_field.g_port[0].u_port.g_entry[3].addr[18]$_DFF_P_/Q``  ``u_bank_field.g_port[0].u_port.occupancy[3]$_DFFE_PP0P_/SCD``  gather port
shift  typ_1p20V_25C    hold   +0.142     ``u_source_writer.wr_data[14]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[14]``      writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.144     ``u_source_writer.wr_data[26]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_DIN[26]``      writer to bank SRAM
shift  typ_1p20V_25C    hold   +0.147     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                        ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
shift  fast_1p32V_m40C  setup  +5.826     ``rst_n``                                                        ``spare_bank14_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.826     ``rst_n``                                                        ``spare_bank14_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.833     ``rst_n``                                                        ``spare_bank10_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.894     ``rst_n``                                                        ``spare_bank13_flop_1/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  setup  +5.894     ``rst_n``                                                        ``spare_bank13_flop_0/RESET_B``                                 core reset to spare flop, a late change register on the ECO layout
shift  fast_1p32V_m40C  hold   +0.044     ``u_output_merge.vout_sof$_DFFE_PP0P_/Q``                        ``u_bank_field.g_bank[11].u_bank.read_data[31]$_DFF_P_/SCD``    merge to bank read
shift  fast_1p32V_m40C  hold   +0.049     ``u_output_merge.line[2]$_DFFE_PP0P_/Q``                         ``u_output_merge.u_line_buffer.read_data[46]$_DFF_P_/SCD``      merge to near line buffer
shift  fast_1p32V_m40C  hold   +0.052     ``u_source_writer.wr_addr[0]$_DFFE_PP_/Q``                       ``u_bank_field.g_bank[8].u_bank.u_sram.u_macro/A_ADDR[0]``      writer to bank SRAM
shift  fast_1p32V_m40C  hold   +0.054     ``u_output_merge.line[4]$_DFFE_PP0P_/Q``                         ``u_bank_field.g_bank[11].u_bank.read_data[25]$_DFF_P_/SCD``    merge to bank read
shift  fast_1p32V_m40C  hold   +0.057     ``u_line_sequencer.pending[0]$_DFF_PP0_/Q``                      ``u_bank_field.g_bank[11].u_bank.read_data[14]$_DFF_P_/SCD``    line sequencer to bank read
=====  ===============  =====  =========  ===============================================================  ==============================================================  ===================================================================

