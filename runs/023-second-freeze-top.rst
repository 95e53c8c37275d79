Run 023: the second freeze's frozen top
========================================

The second freeze's RTL (commit 41c4fd5: release 1.0's gather path, the ports' named head
signals and the counters' new rule) was laid out by make with the frozen flow of run 020 as
the main line took it (kept nets, held rooms, commit 1f5b0ca), at four layout threads. The lane
is release 1.0's: its netlist and DEF are unchanged (DEF md5 ``e14cdad2``), and its whole
sign-off run on this commit's testbench passed again.

First layout
------------

The first layout routed to 0 router violations but ended at -0.404 ns at the final stage
(TNS -36.39 ns), every miss on line buffer 0's read registers::

    u_output_merge.u_line_buffer.g_buffer[0].u_sram.u_macro/B_CLK   clock 3.028 ns
    ...read_data[0]$_DFF_P_/CLK                                     clock 2.183 ns
    slack -0.404 ns

The clock stage had moved that SRAM's ``B_CLK`` two buffer stages up the tree for lead, onto a
long net, and the route stage's last-route rounds then read the pin within 5% of the SRAM
input slew limit and put a ``sg13g2_buf_4`` in front of it, as release 1.0 had added for the
address pins. On a clock pin that buffer delays the very clock that must lead the read
registers. The rounds now leave the SRAMs' clock pins alone (commit 2ece470).

Second layout
-------------

===============================  ==============  ==============
figure                           first layout    second layout
===============================  ==============  ==============
cells placed                     38,362          38,357
router violations                0               0
antenna violations               0               0
setup, final stage               -0.404 ns       -0.067 ns
TNS, final stage                 -36.39 ns       -2.56 ns
hold, final stage                +0.075 ns       +0.082 ns
arbitration loop, final stage    not read        +0.006 ns
slew and load limits missed      not read        5
===============================  ==============  ==============

Top DEF md5 ``4d3fbcc5``. Synthesis gave 21,366 cells and 377,902 um2 of standard cells. The
die is 2888.64 x 2415.42 um, 6.977 mm2, as in release 1.0. ``make check-flow-top`` passes with
the setup miss listed.

The remaining misses have one cause. Without the buffer, the long clock nets onto which the
clock stage moved five SRAM clock pins (line buffer 0, banks 2, 6, 10 and 14) reach them at
0.69 to 0.73 ns of slew against the kit's 0.60 ns, and line buffer 0's ``B_CLK`` still arrives
0.35 ns after its read registers' clock (-0.067 ns). The fix belongs in the clock stage: each
group of SRAM clock pins moved up the tree should be driven by a copy of its new driver placed
beside the SRAMs, so that the lead is kept and the wire is short. There was no time for another
route in this session, so both misses stand in the pending list.

The arbitration loop reads +0.006 ns at the final stage (port 2's ``head_addr[6]`` into its
head clock gate, ``make top-loop LOOP_STAGE=final``), against +0.485 ns after the clock tree.
The second freeze asks for +0.25 ns at sign-off, so this is missed. Run 020's layout of release
1.0's RTL with the same kept nets and rooms reached +0.513 ns at sign-off, so the loss here
lies in the route stage's repairs on this placement, which run 020 also saw on the branch.

Sign-off
--------

The whole sign-off run of ``wrp_top`` on this layout (``signoff run signoff/wrp_top.toml -j 8
--record``, started with the layout's final stage) ended **SIGNOFF FAIL** with 27 checks passed,
``slack`` and ``electrical`` failed and ``goals`` open (requirement 6 under far-first, 50%). The
pending rows for the two failures were added while the run was going, after it had read the
list, so it counts them as failed. A run of those two groups alone afterwards
(``--only slack,electrical``) reads both as OPEN against the rows, with the same figures. Excerpts are in ``runs/reports/signoff_023.txt``.

==========================  =============================================
figure                      sign-off, run 023
==========================  =============================================
setup, worst                -0.060 ns (line buffer 0, 56 endpoints)
hold, worst                 +0.050 ns
slew                        five SRAM clock pins at up to 0.658 ns
                            against 0.5952 ns
power, workload             64.7 mW
DRC, LVS, routing, antenna  pass
IR drop, coverage, bench,   pass
gate-level, equivalence
==========================  =============================================

The lane's whole run on the same commit ended **SIGNOFF PASS** (29 checks).

The project's own checks on this layout: ``check-flow-top`` (setup listed), ``check-targets``
with its kept-net and room targets, ``check-scan-shift`` (16 chains, 11,896 flops intact),
``check-four-state`` (1,240,893 checks, no unknown control output), ``check-eco-names`` and
``equivalence-top-final`` pass. ``check-flat-timing`` misses in functional mode at the slow
corner by 0.061 ns on the same SRAM read, and ``check-clock-tree`` finds the port registers'
clock arrivals spread 0.607 ns against 0.500 ns at the slow corner; both are in the pending list.

Not run on this layout: the remaining ``check-*`` targets,
the ECO stage (its acceptance run, run 021, used run 020's candidate on release 1.0's RTL), and
``make signoff`` from a clean checkout.
