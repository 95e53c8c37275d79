Run 011: the top's whole sign-off after the gather change
========================================================

The top of run 008 had a whole run, ``signoff run signoff/wrp_top.toml --record``, after the
lane's run 010 had passed on the same lane GDS. It ended **SIGNOFF OPEN**: 29 checks passed,
and ``goals`` is the only open check, because requirement 6 is missed. The workload's rate
counters give ``worst_lane_rate_pct`` 50 against the goal's 85, while the outline goal
(``die_area_um2`` at most 7,000,000) and the line goal (2863 of at most 3387 cycles) pass. The
miss stands in ``signoff/pending`` with its figure. The figures are in ``runs/signoff.csv``.

===========================  ============  ============
figure                       run 006       run 011
===========================  ============  ============
setup, worst                 +0.285 ns     +0.009 ns
hold, worst                  +0.055 ns     +0.051 ns
IR drop                      0.174%        0.195%
power, workload              59.6 mW       63.7 mW
coverage, lines / branches   99.1 / 98.2   99.2 / 98.3
mutants, all / control       28/30, 17/20  28/30, 16/20
lowest lane rate             not measured  50%
longest gather wait          not measured  6 cycles
===========================  ============  ============

The worst path of each mode, corner and check, from ``make worst-paths`` on the run's folder
(the five worst of each are in ``runs/reports/worst_paths_wrp_top_011.txt``):

=====  ===============  =====  =========  ==============================================================  =================================================================  =============================================
mode   corner           check  slack, ns  start point                                                     end point                                                          stage
=====  ===============  =====  =========  ==============================================================  =================================================================  =============================================
func   slow_1p08V_125C  setup  +0.009     ``u_bank_field.g_port[0].u_port.head_addr[15]$_DFF_P_/Q``       ``u_bank_field.g_port[2].u_port.u_head_gate.u_cell/GATE``          gather port
func   slow_1p08V_125C  hold   +0.261     ``u_bank_field.g_port[2].u_port.head_stamp[8]$_DFF_P_/Q``       ``u_bank_field.g_port[3].u_port.head_stamp[9]$_DFF_P_/SCD``        gather port
func   typ_1p20V_25C    setup  +2.123     ``vout_ready``                                                  ``u_output_merge.skid_data[20]$_DFFE_PP_/D``                       video out to merge
func   typ_1p20V_25C    hold   +0.132     ``u_source_writer.wr_data[5]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[5]``         writer to bank SRAM
func   fast_1p32V_m40C  setup  +2.772     ``scan_in[5]``                                                  ``u_lane2/scan_in[1]``                                             scan to lane 2
func   fast_1p32V_m40C  hold   +0.051     ``u_source_writer.wr_data[5]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[5]``         writer to bank SRAM
shift  slow_1p08V_125C  setup  +1.694     ``rst_n``                                                       ``u_source_writer.wr_last_rows[9]$_DFFE_PP0P_/RESET_B``            core reset to writer
shift  slow_1p08V_125C  hold   +0.262     ``u_bank_field.g_port[2].u_port.head_stamp[8]$_DFF_P_/Q``       ``u_bank_field.g_port[3].u_port.head_stamp[9]$_DFF_P_/SCD``        gather port
shift  typ_1p20V_25C    setup  +4.006     ``rst_n``                                                       ``u_source_writer.wr_last_rows[9]$_DFFE_PP0P_/RESET_B``            core reset to writer
shift  typ_1p20V_25C    hold   +0.132     ``u_source_writer.wr_data[5]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[5]``         writer to bank SRAM
shift  fast_1p32V_m40C  setup  +5.328     ``rst_n``                                                       ``u_source_writer.wr_last_rows[9]$_DFFE_PP0P_/RESET_B``            core reset to writer
shift  fast_1p32V_m40C  hold   +0.051     ``u_source_writer.wr_data[5]$_DFFE_PP_/Q``                      ``u_bank_field.g_bank[12].u_bank.u_sram.u_macro/A_DIN[5]``         writer to bank SRAM
=====  ===============  =====  =========  ==============================================================  =================================================================  =============================================

The setup margin is thin. The worst path is the one-cycle arbitration loop: lane 0's head
address, compared with lane 2's in the grant merge, decides lane 2's grants and with them the
enable of lane 2's head clock gate. Run 006 had 0.28 ns on the same loop. The entry stamps,
the credits sent by the top and the counters' inputs added load and wire to the gather ports
beside the lane pins, and no check missed. The hold margin is the writer's data into bank 12's
port A at the fast corner.

make signoff from a clean clone of commit 9eb2dfd rebuilt both levels to GDS and repeated both
whole runs and the project's checks: the lane SIGNOFF PASS (29 checks, the record check
included), the top SIGNOFF OPEN with only goals open (30 checks passed, the record check
included), and every check target passed.
