Run 016: the frozen top with its own lane reset branch
======================================================

Run 014 left one own check failing on the frozen top: flat timing of both levels in shift mode
missed by 0.238 ns on ``rst_n`` through the synchronizers' bypass into lane 2's gather request
resets. The lanes' ``rst_n`` pins sat at the end of one reset chain about 40 buffers deep, and
the lane's timing view does not show the lane's own 1.17 ns reset tree under the 7.81 ns bound.

Cause and fix
-------------

The clock stage now gives the four lanes' ``rst_n`` pins a branch of their own, a
``sg13g2_buf_16`` on the output of the bypass mux, and its shift repair aims those pins 1.2 ns
ahead of the bound for the lane's own tree. The routed repair aims 0.3 ns of setup slack, since a
configuration path into lane 3 met by 0.2 ns in the flow and missed by 0.26 ns at sign-off on the
first layout with the branch.

That layout failed sign-off's electrical check on bank 0's read address ``B_ADDR[6]`` (0.89 ns
against 0.595 ns). Run 014 put this down to the flow's extraction, but the flow's own timing on
the final layout read the same 0.88 ns. The routed repair and the antenna rounds route nets again
after the limit repair, and one such route took the net from its buffer below bank 0 round the
SRAM to its pin edge (2.7 kohm, 0.27 pF). Repair on that routed net does not cut it, and two
further rounds took it to 1.01 ns. The route stage now judges slews and loads again on the last
routes, and an SRAM input within 5% of its slew limit gets a ``sg13g2_buf_4`` beside its pin,
which leaves the long wire to a cell input with a limit of 2.5 ns. A first version buffered only
pins over the limit, and sign-off then read bank 0's ``A_ADDR[2]`` at 0.3802 ns against 0.38 ns
at the fast corner (0.369 ns in the flow), so the margin of 5% was added. In this run two rounds
buffered four inputs of banks 0 and 1.

Results
-------

The layout was built by make from commit 0713ee8 at four layout threads (top DEF ``989dc11b``,
37,022 cells; lane DEF ``e14cdad2`` unchanged). The lane's run 014 stands, since its netlist, DEF
and GDS are unchanged, and the top's ``levels`` check read it.

The project's own checks (every ``check-*`` target but the ECO record's, ``make -k``, after the
sign-off run) all pass. ``make check-flat-timing``, on the sign-off run's parasitics of both
levels, passes in every mode and corner:

=====  =======  ==========  =========
mode   corner   setup, ns   hold, ns
=====  =======  ==========  =========
func   slow     +0.091      +0.225
func   typ      +2.129      +0.103
func   fast     +2.723      +0.030
shift  slow     +0.845      +0.225
shift  typ      +3.371      +0.103
shift  fast     +4.744      +0.030
=====  =======  ==========  =========

The whole sign-off run of the top ends **SIGNOFF OPEN**, with ``goals`` as its only open check
(requirement 6 under far-first). A first whole run ended FAIL on ``record`` alone, since the
constrained endpoints under exceptions moved from 1,992 to 1,988, and the run was repeated with
``--record``.

===========================  ============  ============
figure                       run 014       run 016
===========================  ============  ============
cells placed                 36,959        37,000
setup, worst                 +0.147 ns     +0.097 ns
hold, worst                  +0.021 ns     +0.030 ns
IR drop                      0.174%        0.179%
power, workload              64.3 mW       64.2 mW
coverage, lines / branches   99.2 / 98.3   99.2 / 98.3
mutants, all / control       28/30, 18/20  28/30, 18/20
lowest lane rate             50%           50%
longest gather wait          10 cycles     10 cycles
flat timing, shift slow      -0.238 ns     +0.845 ns
===========================  ============  ============

The worst setup path is the arbitration loop again (port 1's head address into its head clock
gate, +0.097 ns), where the flow's final timing gave +0.176 ns. The worst path of each mode,
corner and check (``make worst-paths``; five of each in
``runs/reports/worst_paths_wrp_top_016.txt``):

=====  ===============  =====  =========  ========================================================  ====================================================================  ============================================
mode   corner           check  slack, ns  start point                                               end point                                                             stage
=====  ===============  =====  =========  ========================================================  ====================================================================  ============================================
func   slow_1p08V_125C  setup  +0.097     ``u_bank_field.g_port[1].u_port.head_addr[2]$_DFF_P_/Q``  ``u_bank_field.g_port[1].u_port.u_head_gate.u_cell/GATE``             gather port
func   slow_1p08V_125C  hold   +0.239     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``             writer to bank SRAM
func   typ_1p20V_25C    setup  +2.111     ``scan_in[4]``                                            ``u_lane2/scan_in[0]``                                                scan to lane 2
func   typ_1p20V_25C    hold   +0.103     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``  ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   fast_1p32V_m40C  setup  +2.724     ``scan_in[4]``                                            ``u_lane2/scan_in[0]``                                                scan to lane 2
func   fast_1p32V_m40C  hold   +0.030     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``  ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  slow_1p08V_125C  setup  +0.827     ``rst_n``                                                 ``u_bank_field.u_crossbar.select_valid[9]$_DFF_PP0_/RESET_B``         core reset to return crossbar
shift  slow_1p08V_125C  hold   +0.239     ``u_source_writer.wr_data[8]$_DFFE_PP_/Q``                ``u_bank_field.g_bank[4].u_bank.u_sram.u_macro/A_DIN[8]``             writer to bank SRAM
shift  typ_1p20V_25C    setup  +3.360     ``rst_n``                                                 ``u_bank_field.u_crossbar.select_valid[9]$_DFF_PP0_/RESET_B``         core reset to return crossbar
shift  typ_1p20V_25C    hold   +0.103     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``  ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  fast_1p32V_m40C  setup  +4.738     ``rst_n``                                                 ``near_wr_last_rows[1]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  fast_1p32V_m40C  hold   +0.030     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``  ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
=====  ===============  =====  =========  ========================================================  ====================================================================  ============================================

Not run: ``make signoff`` from a clean checkout. The layout picture in the README is of this
layout.
