Run 010: the lane signed off after the gather change
===================================================

The lane of run 008 (``ln_hold`` with its output budget, credits sent by the top) had a whole
run, ``signoff run signoff/wrp_lane.toml --record``. It ended **SIGNOFF PASS**: 28 checks passed,
and frozen, rebuilt, levels, goals, faults and record had nothing to judge at this level. The
figures are in ``runs/signoff.csv``.

===========================  ===========  ===========
figure                       run 005      run 010
===========================  ===========  ===========
setup, worst                 +0.562 ns    +0.437 ns
hold, worst                  +0.064 ns    +0.062 ns
IR drop                      0.033%       0.029%
power, workload              9.77 mW      9.88 mW
coverage, lines / branches   99.3 / 97.9  99.3 / 97.9
mutants, all / control       28/30, 15/20 28/30, 15/20
===========================  ===========  ===========

The worst path of each mode, corner and check, from ``make worst-paths`` on the run's folder
(the five worst of each are in ``runs/reports/worst_paths_wrp_lane_010.txt``):

=====  ===============  =====  =========  =============================  =============================================  ===========================
mode   corner           check  slack, ns  start point                    end point                                      stage
=====  ===============  =====  =========  =============================  =============================================  ===========================
func   slow_1p08V_125C  setup  +0.437     ``rst_n``                      ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
func   slow_1p08V_125C  hold   +0.225     ``cfg_wdata_q[26]$_DFF_P_/Q``  ``u_mesh.u_sram.u_macro/A_DIN[58]``            mesh load port to mesh SRAM
func   typ_1p20V_25C    setup  +0.898     ``rst_n``                      ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
func   typ_1p20V_25C    hold   +0.137     ``cfg_wdata_q[26]$_DFF_P_/Q``  ``u_mesh.u_sram.u_macro/A_DIN[58]``            mesh load port to mesh SRAM
func   fast_1p32V_m40C  setup  +1.157     ``rst_n``                      ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
func   fast_1p32V_m40C  hold   +0.062     ``cfg_wdata_q[11]$_DFF_P_/Q``  ``u_mesh.u_sram.u_macro/A_DIN[11]``            mesh load port to mesh SRAM
shift  slow_1p08V_125C  setup  +6.652     ``rst_n``                      ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
shift  slow_1p08V_125C  hold   +0.225     ``cfg_wdata_q[26]$_DFF_P_/Q``  ``u_mesh.u_sram.u_macro/A_DIN[58]``            mesh load port to mesh SRAM
shift  typ_1p20V_25C    setup  +7.083     ``rst_n``                      ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
shift  typ_1p20V_25C    hold   +0.137     ``cfg_wdata_q[26]$_DFF_P_/Q``  ``u_mesh.u_sram.u_macro/A_DIN[58]``            mesh load port to mesh SRAM
shift  fast_1p32V_m40C  setup  +7.317     ``rst_n``                      ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
shift  fast_1p32V_m40C  hold   +0.062     ``cfg_wdata_q[11]$_DFF_P_/Q``  ``u_mesh.u_sram.u_macro/A_DIN[11]``            mesh load port to mesh SRAM
=====  ===============  =====  =========  =============================  =============================================  ===========================

The worst setup paths start at ``rst_n`` and end at the reset pins of the gather request
register, inside the lane's 25% input budget. The worst hold paths are the mesh load port's
data into the mesh SRAM. The survivors of the mutant draw are those listed in tb/README.rst.
