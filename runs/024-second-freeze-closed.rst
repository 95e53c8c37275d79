Run 024: the second freeze's top closed, and the second ECO acceptance run
==========================================================================

Run 023's routed top missed setup on line buffer 0's reads and the slew limit of five SRAM
clock pins, because the clock stage had moved those pins up the tree onto long nets that a
``sg13g2_buf_2`` drove. This run changes the clock and route stages (commit bb38002), lays the
top out again by make from the clock stage at four layout threads, signs it off, runs the
project's own checks on it, and runs the ECO stage on it as the second acceptance run of
DR-27. The RTL (commit 41c4fd5) and the lane (DEF md5 ``e14cdad2``, SIGNOFF PASS in run 023)
are unchanged.

Changes to the flow
-------------------

- Clock stage: each bank's and line buffer's ``B_CLK`` hangs on a ``sg13g2_buf_8`` of its own
  (``bank3_clock_buffer``, ``line_buffer0_clock_buffer``), which stands at the driver of the
  tree net that it hangs on and drives the SRAM alone. The buffer climbs the tree one stage at
  a time while the SRAM's lead over its read registers is under 0.2 ns, at most three times,
  and a climb that shortens the lead is undone. A first version put the buffer beside the SRAM
  instead; at the end of a long wire its slow input added 0.23 ns at bank 6, and a climb onto a
  net that a ``buf_2`` drove over 450 um made the lead shorter.
- Route stage: the repairs on global routes aim at the routed repair's margin of 0.3 ns
  instead of zero.

Lead of each SRAM clock at the clock stage (estimated wires, without derates): 0.167 ns at
bank 6, whose buffer found the net above it at the kit's fanout limit, and 0.175 to 0.344 ns at
the others (``build/wrp_top/clock/clock.log``).

Layout
------

===================================  =========  ========================
figure                               run 023    run 024
===================================  =========  ========================
cells placed                         38,357     38,250
setup after the clock tree           +0.341 ns  +0.381 ns
global routes, after the 2nd repair  -0.173 ns  -1.119 ns (TNS -4.30 ns)
router violations                    0          0
antenna violations                   0          0
setup, final stage                   -0.067 ns  +0.190 ns
hold, final stage                    +0.082 ns  +0.081 ns
arbitration loop, final stage        +0.006 ns  +0.187 ns
===================================  =========  ========================

Top DEF md5 ``f402e083``; die 2888.64 x 2415.42 um (6.977 mm2), as before. The repair on
detailed routes again stopped at the worst end, bank 6's read (+0.190 ns at the final stage),
so the loop, 0.003 ns behind it, kept the figure that global routing and the first detailed
route gave it. The final stage's own loop figure (+0.187 ns, port 1's ``head_addr[18]`` into
its head clock gate, ``make top-loop LOOP_STAGE=final``) uses the nominal extraction with the
slow corner's 12% more capacitance; on sign-off's extraction the same path reads +0.302 ns
(below).

A second layout from the same clock stage with a lead of 0.3 ns, and nets at the fanout limit
passed over, was tried in a separate build folder: its global routes stood at -0.555 ns (TNS
-5.90 ns) after the second repair, and its detailed route stopped at 11,235 violations
(``the count falls too slowly``, most over bank 9's SRAM), so it was not kept and the flow
stays at 0.2 ns.

Sign-off
--------

``signoff run signoff/wrp_top.toml -j 8 --record`` on the layout above, twice:

- First run, with the pending rows of run 023 still listed: 27 checks passed. ``slack`` and
  ``electrical`` failed only because nothing failed under their pending rows
  (``nothing fails under the pending row wrp_top:slack: remove the row``). Setup +0.154 ns
  (bank 6's ``read_data[12]`` from its SRAM), hold +0.067 ns, power 64.966 mW, goals open on
  requirement 6 (50%). Those rows, and the rows of the two own checks below, were then removed
  from ``signoff/pending``.
- Second run, with the pending list of commit 03cd600: **SIGNOFF OPEN**, 29 checks passed and
  goals open on requirement 6 alone (near lanes at 50% on the worst legal mesh, the pending row
  ``wrp_top:goals``). DRC, LVS, equivalence with the RTL, routing, antenna, IR, power
  (64.966 mW on the workload), bench, coverage, mutants and gate-level simulation pass.

==========================  =============================================
figure (second run)         value
==========================  =============================================
setup, worst                +0.154 ns (slow corner, functional; the return
                            crossbar, then bank 6's SRAM reads at +0.169)
hold, worst                 +0.067 ns (fast corner, near line buffer)
shift mode, slow setup      +0.328 ns (core reset to the writer)
power, workload             64.966 mW
die                         6.977 mm2
cell area                   586,287 um2
==========================  =============================================

Excerpts: ``runs/reports/signoff_024.txt`` (both runs' check lines) and
``runs/reports/worst_paths_wrp_top_024.txt`` (``make worst-paths``, with the loop's worst path
from the flat check).

The project's own checks
------------------------

On sign-off's parasitics of this layout:

=============================  ==========================================================
check                          result
=============================  ==========================================================
``check-flat-timing``          PASS at every mode and corner; functional, slow: setup
                               +0.152 ns, hold +0.225 ns, arbitration loop +0.302 ns
                               (port 1's ``head_addr[18]`` to its head clock gate); the
                               loop figure is new in this check and fails under +0.25 ns
                               (``check-flat-timing-bad`` shows it failing)
``check-clock-tree``           PASS: port registers within 0.231 ns of their mean at the
                               slow corner (2.097 to 2.445 ns over 3,108 registers),
                               against 0.607 ns in run 023
``check-scan-shift``           PASS: 16 chains, 11,896 flops intact
``check-four-state``           PASS: 1,240,893 checks of control outputs, none unknown
``check-eco-names``            PASS: 752 names at Q = 6
``check-layout-targets``       PASS
``check-targets-kept``         PASS: the kept nets by name in the routed netlist and DEF,
                               352 cells under the 16 arbiters between them
``equivalence-top-final``      EQUIVALENT: the routed netlist against the RTL
=============================  ==========================================================

The second freeze's arbitration loop target (+0.25 ns at sign-off, slow corner, OCV and
uncertainty) is met: +0.302 ns.

ECO acceptance, second attempt
------------------------------

The ECO stage now resizes, where they stand, the frozen cells that drive the change's new load
(commit ec3d466): each tries the larger sizes of its own function that fit between its
neighbours and keeps the one with the best slack at its output. ``make top-eco`` on this
layout:

=================================================  ===========================================
step                                               result
=================================================  ===========================================
edit list                                          358 frozen arbiter cells out, 1,107 cells in,
                                                   6 spares taken
new registers on spare flops                       flags 154 to 227 um from their kept nets'
                                                   drivers, order registers 293 to 602 um
frozen drivers resized where they stand            57 of 277
placed change, estimated wires                     setup -12.838 ns
after repair on estimated wires                    setup -7.913 ns, TNS -575.1 ns, 0 new cells
                                                   outside the held rooms
nets routed again                                  2,054
global route of the edit                           303% of capacity near (720, 893) um, beside
                                                   the held arbiter rooms
incremental detailed route                         17,274, 17,880 and 17,547 violations after
                                                   its three calls; the router gave up (most
                                                   over bank 12's SRAM)
extraction                                         refused: 1,208 shorts, so no timing after
                                                   routing
=================================================  ===========================================

The worst path on estimated wires runs from port 1's ``occupancy[0]`` through the frozen read
pointer and next-stamp logic (an ``a22oi_1`` of the frozen layout at 0.268 pF and 3.4 ns of
slew) to a flag's spare flop. The resizing gained 0.03 to 0.89 ns at each resized driver's output (median 0.10 ns), far
less than the distance costs: the change reads registers that this placement spreads over the die,
its spares stand hundreds of microns from them, and all 16 arbiters' rooms stand together
beside the port rooms, so the change's nets crowd there and over the SRAMs. This is the fault
that DR-24 and DR-27 describe, and it lies in the frozen placement, not in the ECO stage.

So the second freeze is still not accepted, with two attempts; no ECO database of it exists.
A third attempt needs a frozen placement that keeps each port's head, occupancy and stamp
registers together beside its room and holds spare flops in the order room, which means a new
frozen layout and its sign-off.

Not run on this layout
----------------------

``make signoff`` from a clean checkout, ``make handoff``, and the ECO database's checks (no
ECO database).
