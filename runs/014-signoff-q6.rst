Run 014: both levels signed off again at Q = 6
==============================================

The lane and the frozen top of run 013 (top DEF ``2f781489``, built by make from commit 1acd6d6
at four layout threads) had a whole run each, ``signoff run signoff/NAME.toml -j 8 --record``,
the lane first so that the top's ``levels`` check reads a passing lane on the same GDS.

The lane's netlist and DEF are those of run 010 (only its GDS file differs, by the merge's date
stamp), and it ends **SIGNOFF PASS** again with the same figures: 28 checks passed, setup
+0.437 ns, hold +0.062 ns, IR 0.029%, 9.88 mW, coverage 99.3% of lines and 97.9% of branches,
mutants 28 of 30 and 15 of 20. The run was repeated because the package (``QUEUE_DEPTH``) and the
testbench changed.

The top ends **SIGNOFF OPEN**: 29 checks passed and ``goals`` is the only open check, since
requirement 6 is missed under far-first (``worst_lane_rate_pct`` 50 against 85). The outline goal
(6,977,279 um2 against 7,000,000) and the line goal (2863 of 3387 cycles) pass.

===========================  ============  ============
figure                       run 011       run 014
===========================  ============  ============
queue depth                  4             6
cells placed                 36,416        36,959
setup, worst                 +0.009 ns     +0.147 ns
hold, worst                  +0.051 ns     +0.021 ns
IR drop                      0.195%        0.174%
power, workload              63.7 mW       64.3 mW
coverage, lines / branches   99.2 / 98.3   99.2 / 98.3
mutants, all / control       28/30, 16/20  28/30, 18/20
lowest lane rate             50%           50%
longest gather wait          6 cycles      10 cycles
===========================  ============  ============

The arbitration loop is no longer the worst path: the five worst setup paths are bank 10's SRAM
reads (+0.147 to +0.152 ns). The thinnest hold is into line buffer 1's write port at the fast
corner. The worst path of each mode, corner and check (``make worst-paths``; five of each in
``runs/reports/worst_paths_wrp_top_014.txt``):

=====  ===============  =====  =========  ============================================================  ====================================================================  ============================================
mode   corner           check  slack, ns  start point                                                   end point                                                             stage
=====  ===============  =====  =========  ============================================================  ====================================================================  ============================================
func   slow_1p08V_125C  setup  +0.147     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro/B_DOUT[10]``  ``u_bank_field.g_bank[10].u_bank.read_data[10]$_DFF_P_/D``            bank SRAM to bank read
func   slow_1p08V_125C  hold   +0.253     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``      ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   typ_1p20V_25C    setup  +2.306     ``scan_in[5]``                                                ``u_lane2/scan_in[1]``                                                scan to lane 2
func   typ_1p20V_25C    hold   +0.092     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``      ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   fast_1p32V_m40C  setup  +2.803     ``scan_in[5]``                                                ``u_lane2/scan_in[1]``                                                scan to lane 2
func   fast_1p32V_m40C  hold   +0.021     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``      ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  slow_1p08V_125C  setup  +0.427     ``rst_n``                                                     ``near_wr_last_rows[1]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  slow_1p08V_125C  hold   +0.253     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``      ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  typ_1p20V_25C    setup  +3.137     ``rst_n``                                                     ``near_wr_last_rows[1]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  typ_1p20V_25C    hold   +0.092     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``      ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  fast_1p32V_m40C  setup  +4.630     ``rst_n``                                                     ``near_wr_last_rows[1]$_DFF_PP0_/RESET_B``                            core reset to writer state to the near lanes
shift  fast_1p32V_m40C  hold   +0.021     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``      ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
=====  ===============  =====  =========  ============================================================  ====================================================================  ============================================


The project's own checks (every ``check-*`` target, as ``make signoff`` runs them) pass on this
layout except ``check-flat-timing``: flat timing of both levels in shift mode at the slow corner
misses by 0.238 ns on ``rst_n`` through the synchronizers' bypass into lane 2's gather request
resets, against the 7.81 ns bound on asynchronous resets. Against the lane's timing view the top
keeps 0.740 ns there, so the view does not show how long the lane's own reset tree is under that
bound. The lanes' ``rst_n`` pins sit at the far end of one reset chain about 40 buffers deep,
which also serves the top's registers, so the top reaches ``u_lane2/rst_n`` at 6.73 ns and the
lane's own tree needs 1.17 ns more.

A trial of the top flow, not kept in the repository (so its figures cannot be rebuilt from it),
gave the four lane reset pins a branch of their own from the bypass mux and aimed the clock
stage's shift repair 1.2 ns ahead of the bound there:

==========================================  ============  =============================
figure                                      run 014       trial
==========================================  ============  =============================
flat timing, shift, slow corner             -0.238 ns     +1.005 to +1.150 ns
sign-off setup, functional                  +0.147 ns     -0.260 ns, then +0.094 ns with
                                                          a 0.3 ns routed-repair margin
sign-off electrical                         passes        1 to 4 bank 0 read-address pins
                                                          over their slew limit
==========================================  ============  =============================

The trial's layouts fail the sign-off command's electrical check (``B_ADDR[6]`` of bank 0 at
0.89 ns against 0.595 ns at the slow corner, where the flow's own extraction keeps it under the
limit), so the frozen top stays the layout of this run and the flat-timing miss is listed in
``signoff/pending``. The next step is a stronger, unrepaired lane reset branch with the bank 0
read-address nets repaired on the sign-off extraction.

A clean clone of commit c5cc7df ran ``.ci/run`` with an empty HOME: 16 steps passed and the two
probe steps failed as listed, in 1,623 s, and its routed DEFs of both levels equal this run's
(top ``2f781489``, lane ``e14cdad2``). ``make signoff`` from a clean checkout was not run.
