Run 021: the late change as a small ECO on the second freeze's candidate
========================================================================

The second freeze keeps each bank's 12 request and 12 winner nets and the gather ports' head
nets under fixed names, and holds room for the late change beside each arbiter and port and
between the ports. This run rebases the late change onto that RTL, rewrites the ECO stage so
that it replaces only the arbiters between the kept nets, and runs the stage on the candidate
frozen database as the acceptance run of DR-27.

The late change on the new RTL
------------------------------

The patch no longer touches the gather port. Each port's aged flag now sits in the bank field
and reads the port's named ``head_stamp``, ``next_stamp``, ``head_load``, ``head_valid`` and
``buffer_empty`` and the field's ``now``, which are all kept nets. The field also forms one lane
order for every bank from the four flags and the six ``aged_before`` registers (an aged head
before the others, two aged heads by entry, otherwise the lower lane), and each bank's
arbiter takes that order as its mask. So a bank's grant keeps the far-first shape, and the
arbiter is 44 cells where the first version with two orders and a final select was 83. Ages
and entry order use the stamps' low bits, which is exact because no head waits over 28
cycles. The four order cases and the flag's two ages are kept nets, because synthesis
otherwise moved the compares behind the select on ``head_load``, into the loop.

=====================================  ======================================================
test (``make``)                        result
=====================================  ======================================================
``eco-sim-workload``                   BENCH PASS, lowest lane 89%, longest wait 6
``eco-compare``                        PASS: the grants match the cycle model (without texel
                                       reuse) request by request on ``worst`` and
                                       ``aged_worst``; 131,060 and 125,475 decisions checked
``eco-order-bad``                      fails the lane-order copy, as it must
``eco-gather-order-bad``               fails the lane-order copy on layout D, as it must
``eco-compare-bad``                    fails the cycle model in lane order on ``aged_worst``,
                                       as it must
=====================================  ======================================================

The stage
---------

``flow/lib/eco_cone.py`` reads the frozen routed netlist, the patched netlist (synthesized with
the frozen script) and the kept-net list. It takes out every frozen cell between a bank's
winner nets and its request nets and checks that none of them reads or drives anything else;
a buffer or inverter that copies a request for other logic too stays. It puts in the patched
cells behind the winner nets and behind each new register's data pin, down to kept nets,
registers and constants. For each new register it lists the kept nets behind it, without the
cycle count that every port shares, as the register's anchors.

``flow/wrp_top/eco.tcl`` then edits the frozen database:

1. The arbiter cells go. The new registers take the free spare scan flops nearest to the
   registers that drive their anchors, and keep their chain, scan enable and reset.
2. New gates take a spare of their own cell within 40 um, or are created. Every new cell is
   placed in a held room (a bank's arbiter cells in that bank's room, the rest in the port
   and order rooms), which becomes a fence for the legalizer. Frozen cells and every net
   without a new data pin are locked and kept.
3. Repair on estimated wires sizes, rebuilds and buffers only the new cells, and the legalizer
   puts what it adds into the rooms.
4. The rooms' Metal1 and Metal2 blockages go. The global route of the edit runs
   incrementally, the touched nets lose their wires and the detailed router routes them
   among the frozen wires, for up to three calls.
5. Extraction, repair of the new cells on the routes, antennas, and the frozen final stage.

The candidate
-------------

The candidate is the second freeze's routed top on release 1.0's RTL (run 020, ``try_R3``),
copied into ``build/wrp_top/final``: 37,770 cells, router violations 0, setup +0.136 ns and
the loop +0.381 ns at its final stage. Its RTL has no texel reuse but lacks the ports' named
outputs and the counters' new rule of the main line, so the change's netlist for it was
synthesized from release 1.0's RTL with the same field, arbiter and port-output hunks, with
the frozen script.

Acceptance run
--------------

``make build/wrp_top_eco/final/wrp_top.odb`` with the candidate's final folder and netlist
marked as built (``-o``) and ``ECO_NETLIST`` set to the change's netlist for the candidate's
RTL, at four layout threads.

=================================================  ===========================================
step                                               result
=================================================  ===========================================
edit list                                          366 frozen arbiter cells out (22.9 a bank),
                                                   1,060 patched cells in, 10 new registers,
                                                   65 kept port nets read
cells placed                                       1,118 added, 16 spares taken (10 scan flops,
                                                   6 gates), all in the held rooms
timing of the placed edit, estimated wires         setup -7.234 ns, TNS -252.1 ns
after repair on estimated wires                    setup -2.387 ns, TNS -42.5 ns, hold +0.017 ns;
                                                   327 buffers added and 76 removed, 0 cells
                                                   outside the rooms
record of the repaired edit (its DEF)              1,418 cells added, 376 removed (the 366
                                                   arbiter cells and 10 spare ties), 0
                                                   resized, 0 frozen cells moved; 22 macros
                                                   and lanes, 166 pins and the die unchanged
nets routed again                                  1,886 (global route incremental)
incremental detailed route                         1,068 violations after the first call, 0
                                                   after the third (Metal5 and TopMetal1 over
                                                   the SRAMs, most of them)
timing after extraction                            setup -4.339 ns, TNS -100.6 ns, hold
                                                   +0.060 ns (slow corner, the flow's own
                                                   extraction with uncertainty and derates)
=================================================  ===========================================

The five worst ends after extraction are all new registers: the flags of ports 1 and 0 and
three order registers, at -4.339 to -2.498 ns. The worst path runs from port 1's
``occupancy[0]`` through the frozen read-pointer and next-stamp logic to the flag::

    u_bank_field.g_port[1].u_port.occupancy[0]$_DFFE_PP0P_/Q     1.186   3.864 (0.363 pF)
    _33300_/Y (a22oi_1, next_stamp)                               0.199   7.639
    load_slew36387/X (buf_1, frozen)                              1.065   8.704 (0.215 pF)
    _33301_/Y (inv_1, frozen)                                     1.834  10.539 (0.216 pF)
    ... flag age compare and select, 11 new cells
    spare_bank1_flop_0/D (port 1's flag)                                 14.232  slack -4.339

Cause
-----

The change's inputs come from registers that the candidate's placement spreads over the die.
Port 1's ``head_stamp[0]`` stands at x = 236 um, its ``head_valid`` at 858 um and its
``occupancy[0]`` at 2,399 um, so no place for the flag is near them all. The spare scan flops
of each port stand at its head clock gate, and the order room, which has no spare flops,
between the four gates. The flags therefore took spares 231 to 300 um from their nets'
drivers, and the order registers spares 220 to 414 um away, since the eight port spares were
taken first. The frozen drivers of ``next_stamp`` (an ``inv_1`` and a ``buf_1`` that the frozen
flow sized for local loads) now drive 0.2 pF each to the new logic, and the ECO may not resize
them, as they are kept. The late net ``next_stamp`` arrives about 7.6 ns into the cycle, so the
flag's compare and select have no room left behind that wire.

The loop misses too, by less. Its worst path after extraction runs from port 3's
``head_pending[1]`` through bank 6's new arbiter (0.9 ns from the request to the winner, one
gate level more than the frozen arbiter for lane 0's words) and the frozen merge to port 2's
``head_load``, whose net now also reaches the flags and order registers far away, so a new
``buf_1`` on it costs 0.9 ns before ``occupancy[4]``. The incremental route closed, but only after three calls, with the
violations on Metal5 and TopMetal1 over the SRAMs, where the change's long nets (flags and
order bits to all 16 banks, stamps across the field) compete with frozen wires. The held
rooms keep only Metal1 and Metal2 free.

Before and after, slow corner, the flow's extraction (the ECO's figures are those after its
incremental route, before its repair on the routes):

====================================================  ==================  ==================
figure                                                frozen candidate    ECO
====================================================  ==================  ==================
loop, head registers to port registers and gates      +0.381 ns           -1.273 ns
head registers to the new flag and order registers    (none)              -1.845 ns
worst setup (a flag, from ``occupancy[0]``)           +0.136 ns           -4.339 ns
heads to bank read addresses                          +0.268 ns           -0.322 ns
hold                                                  +0.081 ns           +0.060 ns
router violations                                     0                   0
cells                                                 37,770              38,812
====================================================  ==================  ==================

The change stays small: 376 cells out and 1,418 in, 16 spares taken, and 1,886 nets routed
again, against 3,114 out, 6,729 in and 39,127 nets in release 1.0 (run 017). No frozen cell
moved or changed size, and every new cell stands in a held room.

Verdict and what the freeze needs
---------------------------------

The candidate fails DR-27: the ECO stage under all its restrictions routes the edit with no
router violation, but misses setup by 4.3 ns at the flags and by 1.3 ns on the loop after
extraction. The causes lie in the
frozen database, and each can be mended there:

- A port's ``head_stamp``, ``head_valid``, ``occupancy[0]`` and ``next_stamp`` drivers stand up
  to 2 mm apart. The flag logic needs them together, beside the port's held room and its
  spare flops.
- ``next_stamp`` and ``head_load`` are driven by gates sized for their frozen loads. They need
  drive for the flags and order logic (or room beside them to be resized in place), since
  the ECO keeps every frozen cell as it is.
- The order room holds no spare flop, so the six order registers took port and bank spares
  220 to 414 um away. It needs its own six scan spares. Per-channel copies of the order
  registers (DR-24) would not help here, because the ports' registers are not split by
  channel in this placement.
- The change's long nets need Metal5 and TopMetal1 over the SRAMs, where the router left
  1,068 violations before it closed; keeping a share of those tracks free near the rooms
  would make the route safer.

A placed trial of the same stage on an earlier placement of the candidate flow, whose ports'
registers stood closer, gave -1.445 ns after repair on estimated wires, with the same
pattern of worst ends (flags behind ``next_stamp``, then the loop through the new arbiters).

How the run ended
-----------------

After the incremental route the stage repaired the new cells on the extracted routes and
routed what the repair changed. That step took up the wires of all 1,691 nets of the change,
not only of the cells that the repair had changed, and the detailed router, now routing them
all again around the frozen wires, did not close: it ended with 20 violations (13 shorts and 7
spacing faults, 9 on Metal5 and 7 on TopMetal1) and 38 antenna violations after the antenna
rounds. Extraction refused the layout (``RCX-0577``, 22 faults), and the stage stopped there
without writing the ECO database. The stage now routes again only the nets of cells that are
new or changed since the last route (commit 3a6f0f0). A second run on the same candidate
followed the first step for step to the repair on the routes, which then changed 380 nets. Their
route did not close either: after about ten minutes the router still restarted at 110 to 160
violations, 53 on Metal5, 56 on TopMetal1 and 2 on TopVia1, and the run was stopped. Where on
those nets the violations lie was not read. The repair's new buffers must stand in the held
rooms, so a buffer that cuts a long net over the SRAMs sits away from it, which may add wire
on the same crowded layers; that is the next thing to check.

Not run
-------

Since neither run of the stage wrote its database, the final stage, GDS, the ECO record of the
finished database (``make eco-record``), the equivalence proof (``make
equivalence-eco-final``), the scan shift (``make check-scan-shift-eco``), DRC, LVS and
``signoff run --only slack`` were not run. The timing figures above are the stage's own, on
its extraction of the first incremental route. The acceptance run was made on the candidate of
run 020, whose RTL is release 1.0's, not on the main line's RTL, which differs in the counters'
rule and the ports' named outputs; ``make top-eco`` on the main line needs a routed frozen top
of that RTL, which no flow run has produced yet.
