Run 005: lane signed off
========================

The lane's queue reads are now steered inside their arrays (a pointer past the last entry never
occurs, but its read was unknown in the RTL), so both levels prove equal to their synthesis
netlists with the RTL's unknowns matched to no value. The lane was laid out again from that
RTL, which is the frozen RTL (commit 27806d1). The bench gained the ``overrun`` and ``bottom``
runs, which catch the inverted slot compare and the stage load of the overrun check and the
bottom-edge row count.

The whole run ``signoff run signoff/wrp_lane.toml`` ended **SIGNOFF PASS** (29 passed, five not
applicable). The figures are in ``runs/signoff.csv`` and the report lines in
``runs/reports/signoff_wrp_lane_2.txt``. The run before it, with ``--record``, failed only on the
pending row for the record, which nothing failed under any more.

=========================  =======================  =========================
figure                     run 002                  run 005
=========================  =======================  =========================
setup slack, func slow     +0.563 ns                +0.562 ns
hold slack                 +0.051 ns                +0.064 ns
cells (synthesis, placed)  13,113, 14,818           13,123, 14,916
mutants, all               26 of 30                 28 of 30
mutants, control           13 of 20 (14 needed)     15 of 20
coverage, lines/branches   95.9% / 93.2%            99.3% / 97.9%
IR drop VDD / VSS          0.031%                   0.033% / 0.030%
power, workload            9.92 mW                  9.77 mW
=========================  =======================  =========================

The worst path of each mode, corner and check is below, as ``make worst-paths
WORST_PATHS_COUNT=1`` read it from the run's folder ``build/signoff/wrp_lane``
(the five worst of each are in ``runs/reports/worst_paths_wrp_lane_005.txt``). Setup at the slow
corner is bound by the mesh SRAM's read into the mesh registers, and hold at every corner by
the mesh load port's write data into the SRAM.

=====  ===============  =====  =========  ===================================  =============================================  ===========================
mode   corner           check  slack, ns  start point                          end point                                      stage
=====  ===============  =====  =========  ===================================  =============================================  ===========================
func   slow_1p08V_125C  setup  +0.562     ``u_mesh.u_sram.u_macro/A_DOUT[2]``  ``u_mesh.mesh_data[2]$_DFF_P_/D``              mesh SRAM to mesh
func   slow_1p08V_125C  hold   +0.256     ``cfg_wdata_q[10]$_DFF_P_/Q``        ``u_mesh.u_sram.u_macro/A_DIN[42]``            mesh load port to mesh SRAM
func   typ_1p20V_25C    setup  +1.002     ``rst_n``                            ``u_request.gq_addr[18]$_DFFE_PN0P_/RESET_B``  reset to gather request
func   typ_1p20V_25C    hold   +0.139     ``cfg_wdata_q[10]$_DFF_P_/Q``        ``u_mesh.u_sram.u_macro/A_DIN[10]``            mesh load port to mesh SRAM
func   fast_1p32V_m40C  setup  +1.230     ``rst_n``                            ``u_request.gq_addr[18]$_DFFE_PN0P_/RESET_B``  reset to gather request
func   fast_1p32V_m40C  hold   +0.064     ``cfg_wdata_q[10]$_DFF_P_/Q``        ``u_mesh.u_sram.u_macro/A_DIN[10]``            mesh load port to mesh SRAM
shift  slow_1p08V_125C  setup  +6.806     ``rst_n``                            ``u_request.gq_addr[18]$_DFFE_PN0P_/RESET_B``  reset to gather request
shift  slow_1p08V_125C  hold   +0.256     ``cfg_wdata_q[10]$_DFF_P_/Q``        ``u_mesh.u_sram.u_macro/A_DIN[42]``            mesh load port to mesh SRAM
shift  typ_1p20V_25C    setup  +7.177     ``rst_n``                            ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
shift  typ_1p20V_25C    hold   +0.139     ``cfg_wdata_q[10]$_DFF_P_/Q``        ``u_mesh.u_sram.u_macro/A_DIN[10]``            mesh load port to mesh SRAM
shift  fast_1p32V_m40C  setup  +7.379     ``rst_n``                            ``u_request.gq_addr[8]$_DFFE_PN0P_/RESET_B``   reset to gather request
shift  fast_1p32V_m40C  hold   +0.064     ``cfg_wdata_q[10]$_DFF_P_/Q``        ``u_mesh.u_sram.u_macro/A_DIN[10]``            mesh load port to mesh SRAM
=====  ===============  =====  =========  ===================================  =============================================  ===========================

What the run left out is in its notes: DRC density was not checked, the reset crossing in shift
mode is listed with a reason and not verified, 92 of 5,953 compare points of the netlist-to-RTL
check rest on 20,000 random cycles rather than a proof, and activity comes from a run without
cell delays. The seven surviving mutants and the reason that no port shows each are listed in
``tb/README.rst``.
