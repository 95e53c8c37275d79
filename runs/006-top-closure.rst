Run 006: top closure and whole sign-off
=======================================

The first whole sign-off of the top (run 003) and the check runs after run 004 left misses in
four checks: well spacing at the west edge of line buffer 0, antenna nets on long wires into SRAM
and lane inputs, SRAM input slews and repair-buffer loads over their limits, and Metal1 pin shapes
off the 5 nm grid. The layout of floorplan run F8 (see the floorplan document) closes all of them.

Standard-cell rows stood 0.48 um from the line buffer, whose NWell fills its outline and carries a
buried layer 1 um inside it, so the cells' wells came 0.24 um from it (NW.b1 wants 1.8 um, NBL.d
2.2 um). Rows now stop 2.40 um from every macro's sides and 2.52 um from its ends. The SRAM inputs
had no room for a diode in the keep-out in front of the pin edge, so the flow places one beside
every SRAM input whose driver is more than 50 um away. The lane's abstract gave its gate areas on
Metal5 alone, so the router's check missed a 180 um Metal3 wire into a lane pin (ratio 301); the
top now reads the abstract without those layer names. Slew and load are judged again on the
extracted routes with the corners' 12% spread, and repaired, and the SRAM read clocks lead by
0.2 ns, since 0.1 ns left the bank read paths at +0.04 ns once sign-off's derates were taken.

The off-grid Metal1 pins are the kit's own, in the 1P SRAM's cell ``RM_IHPSG13_1P_BLDRV``
(256 shapes a copy, so 1,024 in the four lanes). Run 003 checked them inside the lane because the
lane had no passing run of its own then. With run 005's lane sign-off passing on the same GDS,
the top treats the lane as a checked block, and the deck finds nothing.

The whole run ``signoff run signoff/wrp_top.toml --record`` ended **SIGNOFF OPEN**: 29 checks
passed, and the only open check is ``goals``, whose figure for requirement 6 the bench cannot
measure at the ports and which the probe bench shows missed (see the README). The figures are in
``runs/signoff.csv`` and the report lines in ``runs/reports/signoff_wrp_top_2.txt``.

=========================  ==========================  ============================
figure                     run 003                     run 006
=========================  ==========================  ============================
setup slack, func slow     +0.214 ns                   +0.285 ns
hold slack, every mode     -0.962 ns (shift)           +0.055 ns
antenna nets               566                         0
slew, load, fanout         65 ports, 1 buffer          0
DRC                        NBL.c, NBL.d, NW.b1, grid   0
LVS                        not read                    clean
cells                      29,236                      32,784 (67,047 with the lanes)
clock skew, latency (top)                              0.248 ns, 2.30 ns
IR drop VDD / VSS                                      0.174% / 0.144%
power, workload                                        59.6 mW (lanes 9.77 mW each)
coverage, lines/branches                               99.1% / 98.2%
mutants, all / control                                 28 of 30 / 17 of 20
=========================  ==========================  ============================

The worst path of each mode, corner and check is below, as ``make worst-paths
WORST_PATHS_COUNT=1`` read it from the run's folder ``build/signoff/wrp_top``
(the five worst of each are in ``runs/reports/worst_paths_wrp_top_006.txt``). Setup at the slow
corner is bound by the bank SRAMs' reads into the bank read registers, and hold at the fast
corner by the near line buffer's write data into its SRAM, with the writer's writes into the
banks 2 ps behind. The lanes are timed here on their Liberty views.

=====  ===============  =====  =========  ===========================================================  ====================================================================  ============================
mode   corner           check  slack, ns  start point                                                  end point                                                             stage
=====  ===============  =====  =========  ===========================================================  ====================================================================  ============================
func   slow_1p08V_125C  setup  +0.285     ``u_bank_field.g_bank[11].u_bank.u_sram.u_macro/B_DOUT[4]``  ``u_bank_field.g_bank[11].u_bank.read_data[4]$_DFF_P_/D``             bank SRAM to bank read
func   slow_1p08V_125C  hold   +0.199     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``     ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   typ_1p20V_25C    setup  +2.296     ``scan_in[4]``                                               ``u_lane2/scan_in[0]``                                                scan to lane 2
func   typ_1p20V_25C    hold   +0.118     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``     ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
func   fast_1p32V_m40C  setup  +2.750     ``scan_in[4]``                                               ``u_lane2/scan_in[0]``                                                scan to lane 2
func   fast_1p32V_m40C  hold   +0.055     ``u_output_merge.u_line_buffer.write_data[3]$_DFF_P_/Q``     ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[3]``  near line buffer
shift  slow_1p08V_125C  setup  +1.618     ``rst_n``                                                    ``u_line_sequencer.done_seen[2]$_DFF_PP0_/RESET_B``                   core reset to line sequencer
shift  slow_1p08V_125C  hold   +0.199     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``     ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  typ_1p20V_25C    setup  +3.989     ``rst_n``                                                    ``u_line_sequencer.done_seen[2]$_DFF_PP0_/RESET_B``                   core reset to line sequencer
shift  typ_1p20V_25C    hold   +0.118     ``u_output_merge.u_line_buffer.write_data[0]$_DFF_P_/Q``     ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[0]``  near line buffer
shift  fast_1p32V_m40C  setup  +5.347     ``rst_n``                                                    ``u_line_sequencer.done_seen[2]$_DFF_PP0_/RESET_B``                   core reset to line sequencer
shift  fast_1p32V_m40C  hold   +0.055     ``u_output_merge.u_line_buffer.write_data[3]$_DFF_P_/Q``     ``u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/A_DIN[3]``  near line buffer
=====  ===============  =====  =========  ===========================================================  ====================================================================  ============================

The project's own checks ran on this layout with ``make check-all`` and the planted faults with
``make check-all-bad``, all passing and every fault detected. Flat timing across both levels with
each level's sign-off parasitics gives setup +0.281 ns and hold +0.048 ns (func, slow and fast),
the register clock arrivals of both levels span 0.341 ns at the slow corner, every one of the 16
top and two lane scan chains shifts intact, and no control output is unknown after reset in the
four-state run.

What the run left out is in its notes: DRC density was not checked, the lanes and the kit's SRAMs
are checked as blocks, the top is timed on the lanes' Liberty views (the flat check above covers
that), the reset crossing in shift mode is listed with a reason and not verified, and activity
comes from a run without cell delays. A clean clone of this commit rebuilds the same routed DEF
of both levels (compared by checksum) and passes ``make test`` in 901 s.

Density was left out because the sign-off command runs the kit's density rules only when its
configuration asks for them, and they are meant for a layout with fill. The block is handed over
without metal and active fill, and fill with its density rules is the chip integrator's step. To
show what that step starts from, the kit's density rules were run once on the top GDS that this
run signed off (``build/wrp_top/final/wrp_top.gds``, sha256 ``d53b24c4...``,
lanes and SRAMs included), with the kit's runner in density-only mode on three threads: 1,004 s.
Every miss is coverage below a minimum, over the whole die (the ``.j`` and ``.c`` rules and
``AFil.g``) or in 800 um windows (``MFil.h``), 105 markers in 12 rules. No maximum is broken, so
the integrator's fill can mend all of them. The figures are in
``runs/reports/density_wrp_top_006.txt``.

=========  =======  ============  ==========================
layer      density  kit's range   rules missed
=========  =======  ============  ==========================
Activ      34.34%   35% to 55%    AFil.g
GatPoly    20.92%   at least 15%
Metal1     29.96%   35% to 60%    M1.j
Metal2     22.79%   35% to 60%    M2.j, M2Fil.h (21 windows)
Metal3     26.69%   35% to 60%    M3.j, M3Fil.h (15 windows)
Metal4     26.57%   35% to 60%    M4.j, M4Fil.h (19 windows)
Metal5     14.52%   35% to 60%    M5.j, M5Fil.h (42 windows)
TopMetal1  19.19%   25% to 70%    TM1.c
TopMetal2  23.23%   25% to 70%    TM2.c
=========  =======  ============  ==========================

The lane's flow now also restores the cut resistances from the technology LEF ahead of its own
extraction (0.002 ohm for Via1 before, against 20 ohm). Its final stage and views were run again
from the routed lane of run 005 (same routed DEF), and the figures below are the flow's own, read
at the smallest load and input slew of each view. Sign-off extracts the lane by itself, so the
figures of run 005 do not depend on the flow's extraction.

===================================  ===================  ==================
figure                               platform via values  restored
===================================  ===================  ==================
final stage setup / hold             +0.568 / +0.082 ns   +0.563 / +0.085 ns
clock to ``px_valid``, fast view     0.649 ns             0.676 ns
clock to ``px_valid``, slow view     1.521 ns             1.548 ns
clock to ``scan_out[0]``, fast view  0.773 ns             0.801 ns
===================================  ===================  ==================

Run 006 timed the top on the earlier views. None of its five worst setup or hold paths at the
slow corner, nor its five worst hold paths at any corner, starts or ends at a lane pin, and the
flat check above reads each level's sign-off parasitics rather than the views. The top has not
been laid out or signed off again on the new views.
