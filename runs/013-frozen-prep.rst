Run 013: the frozen top prepared for the late change
====================================================

The late change adds a registered aged flag to each gather port, selected on the head's
advance, and one more grant level at each bank. Both sit on the one-cycle arbitration loop
(head registers, bank selects and pending bits, the arbiters, the merged grants, the head's
leave and load, and the head clock gate's enable, the occupancy and the pointers), which had
+0.009 ns at the slow corner in run 011. This run lays out the frozen top again at Q = 6, the
queue depth that the late change's search chose (run 012), with spare scan flops for it, and a
placed trial of the top with the late change's patch in it.

The trial (``make top-trial``) applies the late change's patch to a copy of the RTL,
synthesizes it with the frozen top's script and runs the frozen top's floorplan, grid,
placement and clock scripts in ``build/wrp_top_trial``. ``flow/wrp_top/loop_paths.tcl``
reports the loop's worst setup paths at the slow corner, with the constraints' 0.23 ns of
uncertainty and 5% derates, for the trial and for the frozen top at the same stage. The
trial keeps the outline, the 22 macros and lanes and all 166 pins of run 008: their places
in the trial's and the frozen top's DEFs equal those of run 008.

Loop margin
-----------

With the layout settings of run 008, the trial missed the loop by 0.297 ns after the clock
tree. Its worst paths ran from a far port's ``head_aged`` through the aged requests' OR at a
bank to a near port's ``head_pending``, through a chain of four ``buf_2`` on the flag's
fan-out and a ``nor2b_1`` driving 58 fF with a slew of 0.76 ns. Timing repair had stopped
with most of the free area unused (RSZ-9933: "further steps gained less than they cost").
The top's own layout settings now let repair trade 20% of area for 1% of the period, close
the ends within reach and run its high-effort rounds. The top's rows are less than a third
full, so the area is there.

.. list-table:: Arbitration loop, worst setup slack at the slow corner
   :header-rows: 1

   * - layout
     - stage
     - slack (ns)
     - start point
     - end point
   * - run 008, Q = 4
     - clock tree
     - -0.032
     - port 0 ``head_pending[0]``
     - port 0 ``u_head_gate`` enable
   * - run 008, Q = 4
     - sign-off (run 011)
     - +0.009
     - port 0 ``head_addr[15]``
     - port 2 ``u_head_gate`` enable
   * - frozen, Q = 6, run 008 settings
     - clock tree
     - +0.181
     - port 2 ``head_pending[0]``
     - port 3 ``u_head_gate`` enable
   * - trial, Q = 6, run 008 settings
     - clock tree
     - -0.297
     - port 0 ``head_aged``
     - port 3 ``head_pending[1]``
   * - frozen, Q = 6
     - clock tree
     - +0.178
     - port 0 ``head_pending[0]``
     - port 1 ``u_head_gate`` enable
   * - trial, Q = 6
     - clock tree
     - +0.234
     - port 2 ``head_addr[24]``
     - port 2 ``u_head_gate`` enable
   * - trial, Q = 6, oldest first
     - clock tree
     - +0.307
     - port 2 ``head_addr[4]``
     - port 1 ``u_head_gate`` enable
   * - frozen, Q = 6
     - final
     - +0.176
     - port 1 ``head_addr[3]``
     - port 3 ``wait_valid``
   * - frozen, Q = 6
     - sign-off slack
     - at least +0.152
     - 
     - 

The stage figures are the flow's own: placement estimates after the clock tree, and at the
final stage the extraction with the slow corner's 12% of extra wire capacitance, which read
run 008's loop at -0.094 ns where sign-off read +0.009 ns. Sign-off's slack check on the
final Q = 6 layout lists the five worst functional paths at the slow corner, all SRAM reads
of bank 10 (+0.147 to +0.152 ns), so every loop path has at least +0.152 ns there. The
paths into the bank SRAMs' read addresses close the same cycle with more to spare (trial
+0.852 ns, frozen +0.540 ns after the tree).

The trial rows before the last were made with the late change's first patch, which ranked
aged heads in lane order. The family search then chose oldest first (run 012), and the patch
gained the registered precedence relation of the four heads, whose 4:1 select on the two
ports' ``head_load`` sits in the loop. The last trial row is that patch, laid out by
``make top-trial`` on the main line's frozen flow (``runs/reports/loop_paths_trial_013.txt``):
+0.307 ns after the tree, against +0.178 ns for the frozen top at the same stage.

At the clock tree the trial's loop is not worse than the frozen top's. The flag's select adds
one mux level on ``head_load`` and the aged OR one level before each bank's grant, and the
repair now takes both up. The enable of the head clock gate stays the tightest end in both:
the gate is clocked about 0.85 ns ahead of the registers behind it (the gate and three tree
levels below it), so its enable has that much less time than the occupancy and pointer
registers, which are clocked with the other registers.

Reset in shift mode
-------------------

The first routed layout at Q = 6 met the loop, but sign-off's slack check failed it in shift
mode: the reset ports reach every reset pin through the synchronizers' bypass within one core
period, and that path missed by 0.116 ns (``rst_n`` to ``u_output_merge.u_line_buffer.half_done[1]``,
15 endpoints), through a reset tree of 26 buffer stages that had 0.63 ns in hand after the
clock tree. The flow times only the functional mode, in which the same tree had 0.33 ns, so
nothing repaired it. The clock stage now repairs the tree against the shift constraints, by
buffers and larger cells only and with 0.8 ns in hand, which took it to +2.4 ns after the
tree and left +0.427 ns at sign-off, since routing and its repair added about 2 ns to the tree
again. A free repair in shift mode had given the functional paths' slack away (loop -2.7 ns).

The reset tree's new buffers moved enough cells that the incremental global route after the
diodes took one net of the source writer 567 um round a crowded channel, 0.76 pF on an
``inv_1``, and the route stage stopped at -1.872 ns. A miss there now gets one more repair on
the new routes, which left -0.113 ns on one endpoint for the routed repair.

Spares and names
----------------

The spares beside each arbiter and gather port are now scan flops stitched into the ``clk``
chains, with gates sized from the cells that the late change adds. The gather port and the
bank unit were synthesized alone with the top's settings, frozen and patched: a port gains
84 cells (874 um2) and loses 28, with one new flop (``head_aged``), and a bank unit gains 63
(602 um2) and loses 35, with none. Each port has 2 spare flops and 17 gates, each bank 2 and
13, 316 spare cells in all with a tie cell each. ``make check-targets`` requires every spare
flop in a ``clk`` chain and the room around each group to hold the area added there, and the
scan shift simulation shifts through all of them. ``make check-eco-names`` finds the 752
register, clock gate and pin names of the ECO's cone in the routed netlist at Q = 6, and in
the trial's synthesized netlist.

=============================  ===========  ============  =============
figure                         run 008      frozen, Q=6   trial, Q=6
=============================  ===========  ============  =============
cells after synthesis          20,607       21,586        22,223
registers after synthesis      3,984        4,424         4,428
cells after the clock tree     31,979       32,645        33,187
cells routed                   36,416       36,981        not routed
spare cells (flops)            160 (32)     316 (40)      316 (40)
=============================  ===========  ============  =============

What was run
------------

``make top-final`` at Q = 6 (twice with the spares and the top's repair settings, which gave
the same DEF, ``8ac9c4c9``, from two build folders, then with the shift repair and the second
repair on global routes), ``make top-trial`` with the late change's patch, ``make check-targets-top``,
``check-targets-spares-bad``, ``check-eco-names``, ``check-eco-names-bad``,
``check-scan-shift``, ``check-flow-top`` and ``check-flat-timing``, and ``signoff run signoff/wrp_top.toml --only
slack``, all with 4 layout threads.

``signoff run signoff/wrp_top.toml --only slack`` failed the first routed layout at Q = 6
(shift, slow corner, -0.116 ns on the reset) and passes the last one:

=====  ===============  =====  =========  =========================================================  ==================================================
mode   corner           check  slack, ns  start point                                                end point
=====  ===============  =====  =========  =========================================================  ==================================================
func   slow_1p08V_125C  setup  +0.147     ``u_bank_field.g_bank[10].u_bank.u_sram.u_macro``          ``u_bank_field.g_bank[10].u_bank.read_data[10]``
shift  slow_1p08V_125C  setup  +0.427     ``rst_n``                                                  ``near_wr_last_rows[1]``
func   fast_1p32V_m40C  hold   +0.021     ``u_output_merge.u_line_buffer.write_data[0]``             ``u_output_merge.u_line_buffer.g_buffer[1]`` SRAM
=====  ===============  =====  =========  =========================================================  ==================================================

The hold margin into line buffer 1's write port at the fast corner is the thinnest figure,
down from +0.051 ns in run 011. The project's layout checks (``check-flow-top``,
``check-targets-top``, ``check-eco-names``, ``check-scan-shift`` and their planted faults) pass
on it.

The project's flat timing check (``make check-flat-timing``) fails this layout in shift mode
at the slow corner: ``rst_n`` to ``u_lane2/u_request.gq_addr[8]`` misses its 7.81 ns by
0.097 ns (1.111 ns over all ends), while the other five mode and corner runs pass (func slow
setup +0.119 ns, worst hold +0.081 ns). Timed against the lane's view, the top's part of that
path reaches ``u_lane2/rst_n`` at 6.917 ns with 0.740 ns in hand, so the view asks less of the
pin than the lane's own reset tree needs. Most of the top's part was added after the clock
tree: the route stage's repair buffered the port net ahead of the bypass mux (0.87 ns there,
1.70 ns after routing) and took a ``buf_16`` of the tree down to a ``buf_1``. A route stage
that made no cell smaller (``repair_timing -skip_size_down`` on global routes) routed clean
but left bank 10's SRAM reads at -0.022 ns, so it was not kept. This miss is open and stands in the pending list.

The trial's own route was tried once, outside the make targets: the detailed router stopped
with 6,881 violations and extraction refused the layout (RCX-0577), so the trial's loop is
judged after the clock tree only.

Not run here: the whole sign-off of the Q = 6 top (its testbench, coverage and mutants at
Q = 6 belong to the change of the package), and the four-state and equivalence checks of the
Q = 6 netlists. The room target holds on
the placed layout. On the routed one, bank 4's group has 266 um2 left against the 602 um2
that the change adds there, because bank 4's arbiter stands among port 1's entry registers
(2,191 um2 of them in its window). The change also removes 348 um2 of cells at a bank, so
its net 254 um2 fit, and port 1's wider window around the same place has 3,209 um2 free.
