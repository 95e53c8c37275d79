Run 028: overrun rules on rows begun, both levels laid out and signed off again, and the ECO
============================================================================================

Rows written after a short row that never completes took ring slots that lines of the same
frame still read, with STATUS.OVERRUN at 0. The same-frame rule flagged row ``r`` once
``r + 9 < ln_wr_rows``, and ``ln_wr_rows`` counts completed rows only, so after row ``M``'s
padding was cut by the next short row the count stayed at ``M`` until the next ``vin_sof``.
The ended-frame rule and the check of slots taken by later frames had the same gap. The RTL
is mended at commit 7f68416: the writer reports its open rows (begun and not completed, at
most 10) for the frame being written and for the frame that ended, the lane pairs get them
on ``ln_wr_open`` in place of ``ln_wr_last_cut``, and every overrun rule reads
``r + 10 < rows + ln_wr_open``, while release still waits for completed rows. The lane gains
three input pins, so both levels are laid out again by make at four layout threads, signed
off, and the late change's ECO stage is run on the new frozen top.

Directed tests
--------------

``make sim-frames-seq`` gains two cases. ``short_cut`` sends rows 0 to ``M - 1`` with the
lines on rows ``M - 9`` to ``M - 6``, holds the output, then row ``M`` short, row ``M + 1``
short before ``M``'s padding is done, and one to three full rows. On the RTL before the mend
(commit 1689974) it failed on the OVERRUN check alone at M = 24, 30, 48 and 70:

.. code-block:: text

   BENCH FAIL short_cut: OVERRUN clear after lines 3 to 7 read rows 39 to 41, whose slots rows 49 to 51 rewrote (cycle 138168)
   BENCH FAIL short_cut: 1 errors; M 48, lines read rows 39 to 42, rows 48 and 49 of 25 and 135 pixels, 2 full rows after,
     WRITER 0x00010030 and STATUS 0x00000002 with the lanes stopped, STATUS 0x00000002 at frame 0 line 8; 138168 cycles

On the mended RTL it passes (``STATUS 0x0000000a at frame 0 line 8``). The control
``short_cut_none`` sends nothing after row ``M + 1`` and reads rows ``M - 7`` to ``M - 4``,
clear of row ``M + 2``'s slot, which the same-frame rule counts as being rewritten once row
``M + 1`` has ended. Its first form read rows ``M - 8`` to ``M - 5`` and so contradicted that
rule, which the RTL before the mend applied in the same way to completed rows. On a copy of
the mended lane that flags one row more (``r + 10 <= rows + open``) it fails with OVERRUN set.
Every case of the bench, ``frames_full``, the credit check and the sign-off bench pass, and the
patched workload of the late change prints ``worst_lane_rate_pct 79`` and ``max_gather_wait 6``
(``make eco-sim-workload``).

Counting the registers between the writer's counts and a lane's decision (two) and between
the decision and the bank read (two) shows a window that no test covers: a request decided in
the first or second cycle after row ``r + 9``'s ``vin_eol`` is not flagged, yet can read word 8
of row ``r`` after row ``r + 10``'s first word was written there (three cycles after a
``vin_sof``). It is listed in the specification's Line and frame sequencing section; the rule
before the mend had a window one cycle longer.

Lane
----

The ``ln_*`` group grows from 37 to 40 pins, the floorplan's crossing count from 824 to 830
wires, the column gaps from 45.60 to 46.56 um and the die from 2890.08 to 2892.96 um wide
(6.988 mm2, 1.198:1).

===========================  ==================  ==================
figure                       run 027             run 028
===========================  ==================  ==================
cells, final stage           15,013              14,991
setup, sign-off              +0.540 ns           +0.550 ns
hold, sign-off               +0.077 ns           +0.063 ns
power, own workload          9.844 mW            9.866 mW
whole sign-off               SIGNOFF PASS (29)   SIGNOFF PASS (28)
===========================  ==================  ==================

Lane DEF md5 ``062de040``. The lane was signed off twice: the top's later commits changed the
layout hooks, which every lane stage reads, so make merged the lane's GDS again (same DEF,
new time stamp in the GDS), and the top's LVS then found no lane sign-off on that GDS. The
second whole run (``--record``, under ``build/signoff/wrp_lane``) is the one on the GDS
handed over.

Top layouts
-----------

Four layouts of the same netlist, each read at the route stage before the next:

==========================  ==================  ==================  ==================  ==================
figure                      first (e1247c2)     second (b67e08d)    third (e64c6c4)     fourth (17dd680)
==========================  ==================  ==================  ==================  ==================
global routes, 1st repair   -1.077 ns           -1.077 ns           -1.077 ns           -1.077 ns
global routes, 2nd repair   -2.719 ns, stopped  -2.719, taken back  taken back          taken back
router violations           not routed          6,418 (stopped)     0                   0
limits left after rounds    --                  --                  1 (306.1 fF)        0
setup, final stage          --                  --                  +0.118 ns           +0.118 ns
hold, final stage           --                  --                  +0.080 ns           +0.055 ns
==========================  ==================  ==================  ==================  ==================

First layout. The first repair on global routes left one miss, the writer's ``done_valid``
input, whose net the incremental route took from channel M1 round the crowded mouth of
channel M2 up to channel U (0.66 pF, -1.077 ns). The placement had pulled that flop north,
toward the register port and the far writer status. The second repair mended it but took a
writer bus net to bank 15 the long way (0.67 pF on a ``buf_1``), and the stage stopped at
-2.719 ns. The stage now takes a second repair back when it leaves setup worse (the layout
tool's trials, in the hooks).

Second layout. The router stopped after three starts at 6,418 violations, most of them over
bank 9 at the mouth of channel M2, while the count still fell by a third a pass (17,235, 11,065,
6,418), and extraction then refused the shorts (RCX-0577). Each call of the router now has an
hour, which it spends on new starts while they gain; the third layout's first call closed in
about 15 minutes.

Third layout. Routed clean, but the limit rounds on extracted wires left port 3's
``head_stamp[9]`` buffered by a ``buf_1`` at 306.1 fF against 300 at sign-off: the third round
had put it in at 5% margin on nominal wires, and no round was left. The rounds now keep 20% in
hand, as the repair on global routes does. Its whole sign-off was stopped after LVS once the
capacitance miss and the lane's GDS were known.

Fourth layout: top DEF md5 ``c21bb1a4``, 38,219 cells, die 2892.96 x 2415.42 um.

Sign-off of the frozen top
--------------------------

``signoff run signoff/wrp_top.toml -j 8 --record``: **SIGNOFF OPEN**, 29 checks passed and
goals open on requirement 6 alone (the pending row ``wrp_top:goals``).

==========================  ==================  ==================
figure                      run 027             run 028
==========================  ==================  ==================
setup, worst                +0.230 ns           +0.116 ns
hold, worst                 +0.047 ns           +0.063 ns
power, workload             64.818 mW           64.763 mW
die                         6.981 mm2           6.988 mm2
cell area                   587,040 um2         590,936 um2
synthesized cells           21,825              21,908
==========================  ==================  ==================

The project's own checks on this layout, on sign-off's parasitics:

=============================  ==========================================================
check                          result
=============================  ==========================================================
``check-flat-timing``          FAIL on the arbitration loop alone: functional, slow corner,
                               setup +0.112 ns, hold +0.221 ns, loop +0.193 ns (port 2's
                               ``head_addr[9]`` into its head clock gate's enable) against
                               the freeze's +0.25 ns; every other mode and corner passes.
                               Listed in the pending list.
``check-clock-tree``           PASS: 3,132 port registers, 2.116 to 2.468 ns at the slow
                               corner, at most 0.225 ns from their mean
``check-scan-shift``           PASS: 16 chains, 11,965 flops intact; the lane 925 and 926
``check-four-state``           PASS
``check-eco-names``            PASS: 752 names at Q = 6
``check-layout-targets``       PASS
``check-targets``              PASS
``check-flow-lane``,           PASS: 11 items each, no router violation, setup +0.556 and
``check-flow-top``             +0.118 ns at the final stage
``equivalence-*-final``        EQUIVALENT: both routed netlists against the RTL
=============================  ==========================================================

The loop read +0.469 ns on run 027's layout of the same flow and +0.193 ns here. The route
stage's repair aims at 0.3 ns for every endpoint, and its last routes ended at +0.118 ns in
this flow's own timing, so the loop was not held apart. No further layout was tried within
this run.
Every planted fault of the checks is detected (``make check-all-bad check-eco-record-bad``,
and ``check-targets-bad`` with the spares, rooms and kept-net variants).

ECO on the new frozen top
-------------------------

``make top-eco`` on the fourth layout, with the patched RTL of commit 7f68416. The edit list
takes out 378 frozen cells (352 under the 16 arbiters, eleven repair buffers on nets inside
them, ``rebuffer13962`` to ``rebuffer14004``, and fifteen tie cells of spares) and puts in the
change's cells and ten registers, the aged flags and order registers, on spare flops 172 to
468 um from the registers whose nets they read. The stage ran once and built the database
that is signed off (DEF md5 ``29ee1da9``):

==========================  ==========================  ==========================
figure                      run 027 (frozen 2f687913)   run 028 (frozen c21bb1a4)
==========================  ==========================  ==========================
placed change               -5.573 ns                   -4.418 ns
repair, estimated wires     +0.148 ns                   +0.018 ns
first detailed routes       -1.379 ns                   -0.804 ns
last routes (stage)         -0.329 ns                   -0.224 ns
router, antenna violations  0, 0                        0, 0
frozen cells moved          0                           0
==========================  ==========================  ==========================

ECO record (``make eco-record``, ``runs/eco``): 378 cells out, 1,369 in (766 of the change,
302 of its rebuilt logic, 279 repair buffers, sixteen tie cells and six antenna diodes), 65
frozen cells resized where they stand, 0 moved, eleven spare gates and ten spare flops taken,
2,516 nets routed again, and the 22 macros and lanes, 166 pins and the outline as frozen.
``check-eco-record``, ``check-scan-shift-eco`` (16 chains, 11,965 flops) and
``equivalence-eco-final`` (EQUIVALENT to the patched RTL) pass.

The frozen table of ``signoff/wrp_top_eco.toml`` named the nine repair buffers of run 027's
frozen layout; it now names the eleven of this one. The patched testbench passes each mesh's
workload figures back through task outputs (commit cfd6741), because the sign-off simulator
had folded the figures to their starting values (1000000 and 0 in run 027): its bench now
prints ``worst_lane_rate_pct 79`` and ``max_gather_wait 6``, as the four-state simulator does.

The first whole sign-off of the database (``--record``) ended SIGNOFF FAIL only because the
pending row of the ECO's capacitance miss had nothing left to list (``nothing fails under the
pending row wrp_top_eco:electrical: remove the row``); the row was taken out and the run
repeated:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 2188 s
           fail setup/func/slow_1p08V_125C: -0.094131 ns (at least 0), u_bank_field.g_port[3].u_port.head_addr[9]$_DFF_P_/Q
           to spare_port1_flop_1/D; 5 of 10873 endpoints miss, by 0.197 ns in all
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_worst_lane_rate_pct: 79 (at least 85)
   SIGNOFF OPEN wrp_top_eco (not signed off): 29 passed; open: slack, goals; not applicable: rebuilt, faults, record

Every other group passes, electrical, DRC, LVS, IR, power, bench, coverage, mutants and
gate-level simulation among them, and the goal on gather waits reads 6 against at most 8.
Setup, hold and power of the ECO database against the frozen top (``runs/eco/timing.txt``):

==========================  ==================  ==================
figure                      frozen              ECO database
==========================  ==================  ==================
setup, func slow            +0.116 ns           -0.094 ns
hold, worst                 +0.063 ns           +0.059 ns
power, workload             64.763 mW           64.779 mW
placed cells                38,197              39,188
==========================  ==================  ==================

The flat check on the ECO database's parasitics (``make check-flat-timing`` with the ECO
netlist and ``CHECK_DIR=build/checks_eco``) reads setup -0.095 ns and the arbitration loop
-0.034 ns at the slow corner (port 2's ``head_pending[2]`` into port 3's head clock gate), and
passes at the other corners and in shift mode.

CI
--

``HOME= .ci/run`` on a clean clone of commit 9e290c8, at four threads and three steps side by
side: 18 steps passed, ``targets`` failed on the order room's reach, and the probe benches
failed as listed (1,787 s). With the room listed (commit ab16674): 19 passed, 0 failed, the order room and the two probe benches as listed misses, 1,825 s.

Not run
-------

``make signoff`` from a clean checkout, ``make handoff`` and ``--release`` runs. No layout was
tried to bring the loop back over +0.25 ns or the order room within 150 um of its gates.
