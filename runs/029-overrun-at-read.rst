Run 029: overrun check at the bank read, both levels laid out and signed off again, and the ECO
=============================================================================================

The overrun rules were decided when a lane issued a gather request, on writer counts that
reach the lane through two registers (the writer status and the lane's input register), while
the banks read the request two or more cycles after that and later still when it waits for
its banks. Row ``r + 10``'s first word reaches its bank at the end of the third cycle after
the writer takes row ``r + 9``'s ``vin_eol``, so a request decided in that gap was not flagged
yet could read its slot after the write: a wrong pixel with STATUS.OVERRUN 0. The same gap
followed a ``vin_sof``, for the word of the ended frame at the bank address of the new frame's
first word. Run 028's record had counted the registers and listed the window without a test.

The RTL is mended at commit d776c87. The lane keeps the lowest row, the row span and the
lowest slot of every request in flight, in ten entries (one per return place), and checks
the rules when the request's ``gr_last`` comes back. The banks read a request's last words
four cycles before that and the writer state of that cycle reaches the lane's registered pins
two cycles after it, so the lane delays the counts two cycles. The check then describes the
cycle of the read however long the request waited, under either grant order and at any R.
``ln_overrun`` now pulses two cycles after the request's ``gr_last``; release is still decided
at issue, and no lane pin is added.

Directed tests
--------------

``make sim-frames-seq`` gains two cases, both in the test command.

``ring_boundary`` runs meshes in which every output line ``y`` reads rows ``y`` to ``y + 3``
and lane 1's last pixel of each far line reads words 8 to 10, while lane 0's last pixel
competes for the same banks. From row 14 on each row is sent as 64 pixels, a gap and 1,536
pixels, so that row ``y + 9``'s ``vin_eol`` lands ``K`` cycles before line ``y``'s column
1199 leaves, one cycle more on each line. On the RTL before the mend (commit bc8354b) it
fails at R=1:

.. code-block:: text

   BENCH FAIL ring_boundary: line 26: 1 pixel wrong, the first (1199, 26) 0x896345 where the source gives 0x8d6545, yet the STATUS read after the line gives 0x00000000, OVERRUN 0
   BENCH FAIL ring_boundary: line 27: 1 pixel wrong, the first (1199, 27) 0xa386a9 where the source gives 0xa689a8, yet the STATUS read after the line gives 0x00000000, OVERRUN 0

and at R=2, Q=4 on the late change's patched copy (``make eco-frames-seq-r2-ring_boundary``)
on lines 59 and 60. On the mended RTL both pass: at R=1 lines 6 to 22 are exact with OVERRUN
0 and lines 23 to 25 read OVERRUN 1 with exact pixels, at R=2 the same from line 56. The
bench counts ``K`` from the ``vin_eol`` on the input pins, one less than a count from the
cycle in which the writer takes it.

``sof_boundary`` sends frames of rows 0 to 10 and makes lane 1's last request of line 0 read
words 8 to 10 of row 10, whose word 8 shares bank 0, address 0 with the next frame's first
word. Each output frame is cut after line 0 (CTRL.ENABLE cleared and set), and the next
frame's ``vin_sof`` comes one cycle later on each step. On the RTL before the mend it fails on
output frames 10 and 11 (``K`` 19 and 20: the request issued in the second and third cycle
after the ``vin_sof``, the read after the write) at R=1 and at R=2, Q=4; on the mended RTL
OVERRUN is set from ``K`` 17 on. Both cases fail on a sweep that never sets OVERRUN and on
each bench timing assumption that does not hold.

The mended check flags a read in the same cycle as the write (undefined in the macro) and up
to two cycles before it, since a row counts as begun from the cycle after the writer takes
the previous row's ``vin_eol``. Neither case bounds how early a design may flag; only the
lines before each sweep, which must read OVERRUN 0, catch a design that flags too much. Every
other case of the bench, ``frames_full``, the sign-off bench's runs and the credit check pass.

Lane
----

The records cost 17,975 um2 of cells at their scan twins' area (235,088 to 253,063 um2). At
the lane's earlier two-to-one aspect that took it from 141 to 144 rows, six rows on the top's
height and about 7.05 mm2, over the outline limit. The lane now keeps 141 rows and grows in
width (commit 46d7d75).

===========================  ==================  ==================
figure                       run 028             run 029
===========================  ==================  ==================
outline                      1096.32 x 548.10    1155.84 x 548.10
cells, final stage           14,991              15,707
utilization                  66.9%               66.2%
setup, sign-off              +0.550 ns           +0.327 ns
hold, sign-off               +0.063 ns           +0.078 ns
power, own workload          9.866 mW            10.552 mW
whole sign-off               SIGNOFF PASS (28)   SIGNOFF PASS (28)
===========================  ==================  ==================

Lane DEF md5 ``869540a6``, ``signoff run signoff/wrp_lane.toml -j 8 --record``.

Top
---

The outline stays 2892.96 x 2415.42 um (6.988 mm2) with 830 wires across each band. The lanes
stand at x = 280.80 and 1456.80 um, 20.16 um apart.

The layout routed with no router violation, but sign-off's antenna check failed on two nets
that the route stage's last limit round had routed again after its antenna rounds:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 68 s
           fail nets: 2 nets break an antenna rule: net17860 on TopMetal1 at hold32663/A (ratio 595.32, at most 200.00),
           net31747 on TopMetal1 at u_output_merge.u_line_buffer.g_buffer[1].u_sram.u_macro/B_DIN[12] (ratio 1364.57, at most 200.00)

The first is a repair net along channel M2 to a hold buffer, the second a tie cell's net that
crosses line buffer 1 on TopMetal1 to its pin, and the router's own repair reported that no
row lay near enough for a diode. That whole run was stopped once the failure was known. A new
stage between routing and the final views (commit aef9b3c) places a diode beside each pin
that the check names, legalises it with every other cell locked and routes the net again: two
diodes, no antenna or router violation left, and setup +0.111 ns and hold +0.057 ns on the
stage's extraction. The ECO database passes through the same stage.

Top DEF md5 ``44347d69``, 38,979 cells. ``signoff run signoff/wrp_top.toml -j 8 --record``:
**SIGNOFF OPEN**, 29 checks passed and goals open on requirement 6 alone (``wrp_top:goals``).

==========================  ==================  ==================
figure                      run 028             run 029
==========================  ==================  ==================
setup, worst                +0.116 ns           +0.071 ns
hold, worst                 +0.063 ns           +0.043 ns
power, workload             64.763 mW           67.8 mW
die                         6.988 mm2           6.988 mm2
cell area                   590,936 um2         594,440 um2
synthesized cells           21,908              21,935
==========================  ==================  ==================

The workload's power rises with the lanes' own (10.552 mW each against 9.866).

The project's own checks on this layout, on sign-off's parasitics:

=============================  ==========================================================
check                          result
=============================  ==========================================================
``check-flat-timing``          FAIL on the arbitration loop alone: functional, slow corner,
                               setup +0.071 ns, hold +0.188 ns, loop +0.250 ns to three
                               digits (port 1's ``head_addr[11]`` into port 0's
                               ``credits_owed[0]``, beside lane 0's credit pin), just under
                               the freeze's +0.25 ns; every other mode and corner passes.
                               Listed in the pending list.
``check-clock-tree``           PASS: 3,132 port registers, 2.200 to 2.524 ns at the slow
                               corner, at most 0.186 ns from their mean
``check-scan-shift``           PASS: 16 chains, 12,753 flops intact; the lane's two hold
                               1,024 each
``check-four-state``           PASS
``check-eco-names``            PASS: 752 names at Q = 6
``check-layout-targets``       PASS (lane utilization 66.2%)
``check-targets``              FAIL on the order room's reach alone: 183 um from the middle
                               of the four head clock gates, against 150 um (192 um in run
                               028); listed. The lane's outline target now holds its height
                               (commit 2d2f6ac), since the old two-to-one aspect failed the
                               wider lane at 2.109.
``check-flow-lane``,           PASS: 11 items each, no router violation
``check-flow-top``
``equivalence-top-final``      EQUIVALENT: the routed top netlist against the RTL
``equivalence-lane-final``     no answer (exit 2): the in-flight records are ten entries read
                               by a four-bit pointer, and the read is not steered inside the
                               array as the lane's other queues are (commit 27806d1), so the
                               reference reads an unknown where the pointer passes 9, which
                               never occurs from reset. Copies of the job with the reset
                               named (modes replace and reset) and with the unknowns taken
                               as don't-care also ended without an answer. Listed in the
                               pending list; the lane's sign-off equivalence group passes
                               (6 of 6)
=============================  ==========================================================

Every planted fault of the checks is detected (``check-all-bad``, ``check-targets-bad`` with
the spares, rooms, kept-net and the new lane outline variants).

The loop read +0.469 ns on run 027's layout, +0.193 ns on run 028's and +0.250 ns here. The
flow's own timing of the final stage reads it at +0.067 ns, with its larger uncertainty, and
the route stage's repair aims at 0.3 ns for every endpoint of that view, so the loop is not
held apart from other paths. The order room's gates stand where global placement put them,
ports 2 and 3 in channel L. No further layout was tried within this run.

ECO on the new frozen top
-------------------------

``make top-eco`` on the frozen top (DEF md5 ``44347d69``), with the patched RTL of commit
d776c87 (the patch applies unchanged, since it touches no lane file). The edit list takes out
352 arbiter cells, ten repair buffers that the frozen layout had put on nets inside the
arbiters (``rebuffer13929`` to ``rebuffer14243``, now named in the frozen table of
``signoff/wrp_top_eco.toml``) and the tie cells of the spares taken, and puts in the change's
cells and its ten registers on spare flops 220 to 429 um from the drivers of the kept nets
that they read.

The first ECO read -0.651 ns at its final views. Its worst paths ran from port 2's head
registers to its own occupancy and read pointer registers through the change's inverter on
the kept net ``head_load``: averaged towards the change's other cells, that inverter had
taken the order room, 480 um from the net's driver in channel L, and the repair then hung the
port's own logic on it. Its whole sign-off was stopped once the slack was known:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 489 s
           fail setup/func/slow_1p08V_125C: -0.921 ns (at least 0), u_bank_field.g_port[2].u_port.head_addr[26]$_DFF_P_/Q
           to u_bank_field.g_port[2].u_port.occupancy[3]$_DFFE_PP0P_/D; 38 of 10873 endpoints miss, by 17.51 ns in all

The ECO stage now keeps an inverter or buffer of the change on a kept net at the net's
driver, and it starts in the held room nearest to it, here ``held_port2`` (commit f648da8).

==========================  ==================  ==================  ==================
figure                      run 028             029, first          029, second
==========================  ==================  ==================  ==================
placed change               -4.418 ns           -5.613 ns           -5.423 ns
repair, estimated wires     +0.018 ns           -0.397 ns           +0.224 ns
first detailed routes       -0.804 ns           -1.371 ns           -0.319 ns
last routes (stage)         -0.224 ns           -1.142 ns           -0.205 ns
final views (stage)         --                  -0.651 ns           +0.147 ns
setup, sign-off             -0.094 ns           -0.921 ns           -0.064 ns
router, antenna violations  0, 0                0, 0                0, 0
frozen cells moved          0                   0                   0
==========================  ==================  ==================  ==================

ECO record of the second (``make eco-record``, ``runs/eco``; DEF md5 ``b0c91a24``): 372 cells
out (352 arbiter cells, ten repair buffers and ten tie cells), 1,438 in (the change and its
rebuilt logic, 331 repair cells, sixteen tie cells and two antenna diodes), 58 frozen cells
resized where they stand, 0 moved, six spare gates and ten spare flops taken, 4,048 nets
routed again, and the 22 macros and lanes, 166 pins and the outline as frozen.

``check-eco-record``, ``check-scan-shift-eco`` (16 chains, 12,753 flops) and
``equivalence-eco-final`` (EQUIVALENT to the patched RTL) pass.

``signoff run signoff/wrp_top_eco.toml -j 8 --record``: **SIGNOFF OPEN**, 29 checks passed
and two open on the pending list:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 475 s
           fail setup/func/slow_1p08V_125C: -0.063942 ns (at least 0), u_bank_field.g_port[3].u_port.head_pending[2]$_DFF_PP0_/Q
           to u_bank_field.g_port[0].u_port.credits_owed[0]$_DFF_PP0_/D; 6 of 10873 endpoints miss, by 0.2541 ns in all
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_worst_lane_rate_pct: 79 (at least 85)
   SIGNOFF OPEN wrp_top_eco (not signed off): 29 passed; open: slack, goals; not applicable: rebuilt, faults, record

The six endpoints are the arbitration loop into port 0's ``credits_owed`` and the head clock
gates of ports 3 and 1, and one writer bus bit into bank 3's SRAM (-0.046 ns). Every other
group passes, electrical, DRC, LVS, IR, power, bench, coverage, mutants and gate-level
simulation among them, and the goal on gather waits reads 6 against at most 8.

==========================  ==================  ==================
figure                      frozen              ECO database
==========================  ==================  ==================
setup, func slow            +0.071 ns           -0.064 ns
hold, worst                 +0.043 ns           +0.044 ns
power, workload             67.8 mW             67.889 mW
placed cells                38,979              40,045
==========================  ==================  ==================

The flat check on the ECO database's parasitics (``make check-flat-timing`` with the ECO
netlist and ``CHECK_DIR=build/checks_eco``) reads setup and the arbitration loop at
-0.065 ns at the slow corner, and passes at the other corners and in shift mode.

CI
--

``HOME= THREADS=4 PARALLEL=3 .ci/run`` on a clean clone of commit aef9b3c: 18 steps passed,
``equivalence-wrp_lane`` failed (no answer, see above), and ``targets`` and the two probe
benches failed as listed; 3,406 s, of which the top's layout took 3,349 s. Both layouts came
out as in the build that was signed off (DEF md5 ``869540a6`` and ``44347d69``). The later
commits change the lane's outline target, the ECO stage (which CI does not run), the pending
list and documents. On that clone, brought to commit 631d3d6 with its build kept, the same
command gave 19 steps passed, 0 failed and four listed misses (``equivalence-wrp_lane``,
``targets``, ``sim-probe``, ``sim-probe-hostile``), 1,137 s, the layouts taken from the build.
A clean clone of commit 8c0b62c at the defaults (8 threads, 4 steps side by side) gave the
same 19 passed, 0 failed and four listed, in 2,438 s, with the same two DEFs.

Not run
-------

``make signoff`` from a clean checkout, ``make handoff`` and ``--release`` runs. No layout was
tried to bring the loop over +0.25 ns or the order room within 150 um of its gates. The read
of the in-flight records is not steered inside its array, which the lane's equivalence job
needs: that changes the lane's RTL, after which both levels and the ECO are laid out and
signed off again. The ECO's remaining setup miss was not worked on further.
