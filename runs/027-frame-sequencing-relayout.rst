Run 027: the frame sequencing mend, both levels laid out and signed off again, and the ECO
==========================================================================================

Three faults of the frame sequencing broke the interface's rules with legal input: two
``vin_sof`` in one output frame hung the output or let it read the frame after next without
OVERRUN, a row cut short by ``vin_sof`` rewrote a slot that a line still read without
OVERRUN, and a ``vin_sof`` taken while a cut frame drained after ENABLE was set again was
ignored. The RTL is mended at commit 9fa6e30 (DR-11), which changes the lane (one new input,
``ln_wr_last_cut``) and the top, so both levels are laid out again by make at four layout
threads, signed off, and the late change's ECO stage is run on the new frozen top.

Directed tests
--------------

``make sim-frames-seq`` runs the bench ``tests/wrp_frame_tb.sv``, one case a run. On the RTL
before the mend (commit 1ed5f11) the four fault cases failed and the three controls passed:

.. code-block:: text

   BENCH FAIL sof_twice: frame 0 after vout_ready rose: output frame 0 stopped at line 18 column 30, no pixel for 20000 cycles
   BENCH FAIL sof_twice_rows: OVERRUN clear at line 20 of frame 0, which reads rows 17 and up after frames 1 and 2 (12 and 23 rows) ended it
   BENCH FAIL cut_row: OVERRUN clear after lines 3 to 7 read row 26, whose words 0 to 449 row 36 overwrote in slot 6
   BENCH FAIL enable_again: no output frame within 40644 cycles after frame 1's vin_sof, with rows 0 to 8 of frame 1 sent

On the mended RTL every case passes (``sim-frames-seq: every case passed``, 130 s), and so do
every run of the sign-off list, ``frames_full``, the credit check and the top's testbench in
the sign-off bench (16 items). The patched workload of the late change on this RTL prints
``worst_lane_rate_pct 79`` and ``max_gather_wait 6`` (``make eco-sim-workload``), and
``make eco-compare`` passes on both worst meshes (65 decisions on ``aged_worst`` where oldest
first and lane order differ).

Lane
----

The new pin widens the lane's ``ln_*`` group, and the floorplan's crossing count goes from 820
to 824 wires, so the top's column gaps grow from 45.12 to 45.60 um and the die from 2888.64 to
2890.08 um wide (6.981 mm2). The lane's outline is unchanged.

===========================  ==================  ==================
figure                       run 023             run 027
===========================  ==================  ==================
cells, final stage           14,994              15,013
utilization                  67.1%               67.1%
setup, sign-off              +0.437 ns           +0.540 ns
hold, sign-off               +0.062 ns           +0.077 ns
power, own workload          not read            9.844 mW
whole sign-off               SIGNOFF PASS        SIGNOFF PASS (29)
===========================  ==================  ==================

Lane DEF md5 ``3422e99e``. The first whole sign-off of the lane ran before its GDS was
merged (``make top`` builds the lane's views, not its GDS), so DRC and LVS failed on the
missing file; ``make lane-gds`` and a second whole run gave SIGNOFF PASS.

Top layouts
-----------

Three layouts from the same placement, each read at the route and final stages and by
sign-off's slack group before the next:

==========================  ======================  ======================  ======================
figure                      first (flow 394bed1)    second                  third (flow 15028c2)
==========================  ======================  ======================  ======================
global routes, 1st repair   +0.080 ns               +0.080 ns               -0.217 ns
global routes, 2nd repair   -0.634 ns, TNS -9.22    not run                 +0.257 ns
router violations           not routed              0                       0
setup, final stage          --                      -0.183 ns               +0.227 ns
hold, final stage           --                      +0.081 ns               +0.041 ns
sign-off setup              --                      -0.561 ns               +0.230 ns
sign-off recovery, shift    --                      -0.100 ns (6 ends)      met
cells                       --                      37,921                  37,755
==========================  ======================  ======================  ======================

First layout. The route stage's second repair on global routes ran because the first left
+0.080 ns, under the 0.3 ns margin, and its own new buffers took new routes: port 1's
``head_addr[26]`` came out behind a ``buf_2`` on 0.68 pF (1.37 ns), and the stage stopped.
Four rounds in a separate session gave -0.634, -1.615 and -0.014 ns, so more rounds were no
cure. The second repair now runs only on a miss, as its comment had said.

Second layout. It routed clean but signed off at -0.561 ns into bank 0's ``B_ADDR[3]`` and
-0.100 ns of reset recovery in shift mode at bank 7's spare flops:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.56093 ns, u_bank_field.g_port[3].u_port.head_addr[21]$_DFF_P_/Q
        to u_bank_field.g_bank[0].u_bank.u_sram.u_macro/B_ADDR[3]
   fail recovery/shift/slow_1p08V_125C: -0.099863 ns, rst_n to spare_bank7_flop_1/RESET_B; 6 of 892 endpoints miss

Bank 0's read address is driven from the middle row, south of banks 4 and 0, and its pin is on
bank 0's north edge. Behind the address mux stood 17 ``load_slew`` buffers of fanout 1 within
100 um (3.3 ns): repair can't place a buffer over an SRAM, so each buffer that it put on the
wire across the two bank rows was legalized beside the one before, and each later repair added
another. The shift-mode reset tree lost 0.9 ns between the clock stage, which repaired it with
0.8 ns in hand, and sign-off.

Third layout. Before each repair of the route stage, a buffer that repair put in, fed by
another buffer within 30 um and feeding nothing else, is taken out (51, 76, 60 and up to 97 a
round), and the clock stage repairs the shift-mode reset tree with 1.4 ns in hand (commit
15028c2). Top DEF md5 ``2f687913``, die 2890.08 x 2415.42 um (6.981 mm2, 1.197:1).

Sign-off of the frozen top
--------------------------

``signoff run signoff/wrp_top.toml -j 8 --record``: **SIGNOFF OPEN**, 29 checks passed and
goals open on requirement 6 alone (near lanes at 50% on the worst legal mesh, the pending row
``wrp_top:goals``).

==========================  =============================================
figure                      value
==========================  =============================================
setup, worst                +0.230 ns (slow corner, functional)
hold, worst                 +0.047 ns
power, workload             64.818 mW
die                         6.981 mm2
cell area                   587,040 um2
synthesized cells           21,825
==========================  =============================================

The project's own checks on sign-off's parasitics of this layout all pass:

=============================  ==========================================================
check                          result
=============================  ==========================================================
``check-flat-timing``          PASS at every mode and corner; functional, slow: setup
                               +0.222 ns, hold +0.230 ns, arbitration loop +0.469 ns
                               (port 1's ``head_addr[9]`` into its credits), against the
                               freeze's +0.25 ns
``check-clock-tree``           PASS: 3,114 port registers, 1.955 to 2.377 ns at the slow
                               corner, at most 0.273 ns from their mean
``check-scan-shift``           PASS: 16 chains, 11,976 flops intact; the lane 929 and 930
``check-four-state``           PASS: 1,240,893 checks of control outputs, none unknown
``check-eco-names``            PASS: 752 names at Q = 6
``check-layout-targets``       PASS
``check-targets``              PASS, with the kept nets (508 by name, 352 cells under the
                               16 arbiters)
``check-flow-lane``,           PASS: 11 items each, no router violation, setup +0.541 and
``check-flow-top``             +0.227 ns at the final stage
``equivalence-*-final``        EQUIVALENT: both routed netlists against the RTL
every ``check-*-bad``          each planted fault detected
=============================  ==========================================================

ECO on the new frozen top
-------------------------

``make top-eco`` on the frozen top above, with the patched RTL rebased on commit 9fa6e30. The
edit list takes out 362 frozen cells (352 under the 16 arbiters, nine repair buffers on nets
inside them and one antenna diode) and puts in 1,116 cells and ten registers, the aged flags
and order registers, on spare flops 257 to 568 um from the registers whose nets they read.
Six runs of the stage, each mending what stopped the one before:

===  ==========================================================  ===========================
run  what stopped it, and the mend                               result
===  ==========================================================  ===========================
A    an ``inv_4`` beside port 2's room, resized to ``inv_8``,    placement check failed
     grew across the edge of a half-density blockage; such a     (DPL-0033) before routing
     blockage now bounds the frozen cells outside it
B    a new antenna diode took the name ``ANTENNA_220`` of a      0 router violations;
     diode removed with bank 7's arbiter, which the stage read   +0.107 ns on estimated
     as a frozen cell moved; added cells with a removed cell's   wires, -0.909 ns on the
     name now take the prefix ``eco_``                           last routes
C    two spares of bank 4 took their clock from a leaf of 7      0 router violations, 0
     loads, over the kit's fanout limit of 8; a leaf at the      frozen cells moved; final
     limit now lends no clock. Setup on estimated wires aims     stage -0.377 ns, TNS -1.76
     at +0.4 ns and the routed repair takes five rounds at
     0.15 ns (it had met +0.107 ns on estimated wires and
     missed by 1.315 ns on detailed routes)
D    sign-off (below) found a frozen clock net rerouted with a   final stage +0.182 ns,
     TopMetal1 antenna at a tree buffer, left under its          hold +0.074 ns
     dont_touch; a net that still breaks a rule is now opened
     to the repair and, from the second round, routed again
E    sign-off's extraction left 778 nets of the change partly    final stage +0.167 ns,
     annotated, because the change's cells carried bare          hold +0.020 ns, 0 antenna
     brackets in their names; they are now created under the     violations
     database's escaped names
F    (the database handed to sign-off)                           as E; DEF md5 ``1c36a5ad``
===  ==========================================================  ===========================

The whole sign-off of run D's database (``signoff run signoff/wrp_top_eco.toml -j 8
--record``, stopped after DRC once the failures were known) passed equivalence with the
patched RTL, bench, coverage, routing, DRC, LVS, electrical, clocks and the SDC checks, and
failed or stayed open on these:

.. code-block:: text

   FAIL  antenna   clknet_9_3__f_clk on TopMetal1 at clkbuf_leaf_120_clk/A (ratio 563.21, at most 200.00)
   FAIL  frozen    placement: 9 changes: rebuffer13827 (removed), rebuffer13830 (removed), ...
   FAIL  parasitics  778 of 36464 loaded nets have no or partial parasitics: eco_04414, ...
   OPEN  slack     setup/func/slow: -0.097244 ns, u_bank_field.now[0]$_DFF_PP0_/Q to spare_bank0_flop_0/D; 2 of 10819 endpoints miss
   OPEN  power, ir  the parasitics do not fit the layout (net eco_u_bank_field.g_bank\[3\]... not found)

Runs E and F mend the antenna and the names. The nine buffers are repair cells of the frozen
layout on nets inside the arbiters, which the change replaces with them, so the ECO's
``[frozen]`` table names them beside the arbiters. The pending rows of bench, coverage,
mutants, gate-level simulation, power and IR go, and the setup miss stays listed.

ECO record of run F (``make eco-record``, ``runs/eco``): 374 cells out (352 arbiter cells, the
nine repair buffers, one diode and twelve tie cells of the spares taken), 1,532 in (1,090 of
the change and its rebuilt logic, 436 repair buffers and six antenna diodes), 70 frozen cells
resized where they stand, 0 moved, 8 spare gates and ten spare flops taken, 3,608 nets routed
again, and the 22 macros and lanes, 166 pins and the outline as frozen.

Sign-off of the ECO database
----------------------------

``signoff run signoff/wrp_top_eco.toml -j 12 --record`` on run F's database, with the pending
list of commit 7e908cf: **SIGNOFF FAIL**, 28 checks passed, among them frozen, equivalence with
the patched RTL, antenna, parasitics, routing, DRC, LVS, IR, power (64.934 mW), bench,
coverage, mutants and gate-level simulation.

.. code-block:: text

   FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_field.u_crossbar.issue_valid[1]$_DFF_PP0_/Q 303.8 fF (at most 300)
   OPEN  slack       setup/func/slow_1p08V_125C: -0.11408 ns, u_bank_field.now[0]$_DFF_PP0_/Q to spare_bank0_flop_0/D; 2 of 10819 endpoints miss
   FAIL  goals       nothing fails under the pending row wrp_top_eco:goals: remove the row

The goals row fails for a reason that is no pass: under sign-off's simulator the patched
testbench's workload prints ``FIGURE worst_lane_rate_pct 1000000`` and ``FIGURE
max_gather_wait 0``, the values it starts from, while the counter lines of the same log give
lanes 2 and 3 at 81% and 79% and waits of 6 on ``aged_worst``, as the four-state simulator
prints (``make eco-sim-workload``). The row stays, with that stated. The capacitance miss is a
frozen register whose net the change's routes pushed round them; the ECO stage has no limit
repair on extracted wires at the slow corner's spread, as the frozen route stage has. Both are
rows of ``signoff/pending``.

Worst paths of both sign-off runs at every mode and corner are in ``runs/eco/timing.txt``
(``make eco-timing``). At the slow corner in functional mode, setup goes from +0.230 ns (bank
10's read) to -0.114 ns (``u_bank_field.now[0]`` into ``spare_bank0_flop_0``, an order
register) and hold from +0.268 to +0.259 ns; at the fast corner hold goes from +0.047 to
+0.056 ns; shift-mode setup goes from +2.619 to +1.898 ns, both at ``spare_bank1_flop_1``'s
reset. The flat check on the ECO database's parasitics (``make check-flat-timing`` with the ECO
netlist) reads setup -0.115 ns and the arbitration loop +0.070 ns at the slow corner, and
passes at the other corners and in shift mode. ``check-scan-shift-eco`` passes (16 chains,
11,976 flops) and ``check-eco-record`` passes.

Not run
-------

``make signoff`` from a clean checkout, ``make handoff``, and ``signoff run --release`` on the
three configurations. The lane's whole sign-off was run without ``--record``, so its rows in
``runs/signoff.csv`` are still those of run 023.
