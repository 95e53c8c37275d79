Run 015: the late change as an ECO stage on the frozen routed top
=================================================================

The late change (requirement 12) was built as an ECO stage, ``make top-eco``, on the routed
top of run 008, first with a stand-in patch (a stamp-based aged order, the rule of run 009)
and then with eco/aged_grant.patch (a registered ``head_aged`` flag in each gather port and an
aged-first level in each bank arbiter). The frozen top is not signed off (requirement 6 is
missed), so this run shows how the stage behaves on the database that it will be run on once
the frozen design is rebuilt with its spares and queue depth, and what it does not yet reach.

The stage
---------

The patched RTL is synthesized with the frozen top's own script. ``flow/lib/eco_cone.py`` then
compares that netlist with the frozen routed one. An endpoint (a register's data or gate
input, a macro input or an output port) belongs to the change when its logic depends on other
registers, ports or macro pins in the two netlists, or when a biased random simulation of both
gives it another value. Neither test alone was enough: the simulation missed the head valid
bits, whose logic differs only in rare states, and the source test alone also took in 14
counters of the output merge that synthesis had shared differently. Outside the bank field the
simulation alone decides. The patched cone behind those endpoints goes in, cut at frozen nets
of equal function, and the frozen cells that served only those endpoints go.

``flow/wrp_top/eco.tcl`` applies that list to the frozen database by query. It joins each new
pin to the nearest buffered copy of a frozen net, maps the new registers onto spare flops,
places the new cells among the locked frozen cells, routes the touched nets and repairs with
every unchanged cell locked and kept. The final stage then runs unchanged on
``build/wrp_top_eco``.

=====================================  ==================  ====================
cone                                   stand-in patch      eco/aged_grant.patch
=====================================  ==================  ====================
endpoints that change                  224                 232
new registers                          0                   4 (``head_aged``)
frozen cells removed                   2,930               2,897
patched cells added                    2,795               2,957
cuts at frozen nets of equal function  600                 597
=====================================  ==================  ====================

The endpoints of the real patch are every gather port's ``head_valid``, ``head_pending``,
``occupancy``, ``read_pointer``, ``credit``, ``credits_owed`` and ``wait_valid``, the head
clock gates, the return crossbar's ``issue_valid`` and ``issue_last``, the 16 banks'
``B_ADDR`` pins and the four new flags. The head's address, bank, select and stamp registers,
the write pointers, the entry gates and ``B_MEN``/``B_REN`` keep their logic and their cells.

Placement and routing
---------------------

The first tries crowded the middle of the bank field, where the frozen cone sat, and left the
detailed router far from closing. Each try below is the same cone of the real patch unless it
says otherwise, and the frozen layout's own route is given for comparison.

================================================  ===================  ===================================
try                                               global routing,      detailed routing
                                                  tracks over 115%
================================================  ===================  ===================================
frozen layout, route stage                        6,780 to 8,846       47,718 to 0 in one call (1,359 s)
stand-in, new cells at the middle of their pins   not kept             94,983, then 52,506 after 8 passes
new cells in the places of the removed ones       36,250               164,634, router gave up at 85,061
timing-driven global placement of the new cells   12,663               7,622 left after 11 rounds
as above, pins joined to the nearest copy         7,744                2,880 left, 1,655 after 2 more calls
as above, Metal5 and TopMetal1 kept lighter       6,720                1,328 left after the first call
================================================  ===================  ===================================

The cause was twofold. Placed at the middles of their pins, the address muxes of 16 banks and
the grant merge all pulled towards the ports, and a cell that reads a register across the
bank field was wired to the register's own output, so that repair then built a second buffer
tree beside the frozen one. A global placement of the new cells alone (density 0.75, frozen
cells locked) spread them into free room, and joining each pin to the nearest buffered copy of
its frozen net moved 1,947 of 2,212 such pins onto the frozen trees' leaves. What the router
still left lay over the SRAMs on Metal5 and TopMetal1, the only signal layers there, so the
ECO's incremental global route keeps those two layers lighter. Left to itself the router stops
a route whose violations fall slowly, and with a time limit it goes on: from 1,328
violations a further call of 900 s reached 81.

Where the stage stands
----------------------

The last version routes on for up to six further calls of 1,200 s at most. The first call
left 1,054 violations, and the further calls 572, 167, 110, 95 and 120, so the route stalls
near 100. These lie mostly on Metal5 (152 of 320 in the last report) and TopMetal1 (60), in
the channel between the two bank rows beside the gather ports. The stage stops there, as it
must: extraction takes no layout with shorts. The ECO database is therefore not built, and
neither its final stage, GDS, sign-off run nor hand-off views exist yet.

=========================================  =======================================
figure (eco/aged_grant.patch)              result
=========================================  =======================================
stage run time, to the first route's end   about 17 minutes at 4 threads
global routes after the edit, slow corner  setup -3.071 ns, hold +0.029 ns
after repair on global routes              setup +0.110 ns, hold +0.101 ns
nets routed again                          6,529
router violations                          95 to 167 left after four to six calls
spares taken                               8 gates, 4 flops (swapped to scan flops)
cells added, removed, resized, moved       4,832, 3,126, 4, 39 (trial layout)
macros, lanes, pins, outline               22, 166 and the die unchanged
equivalence with the patched RTL           proved (routed trial netlist)
=========================================  =======================================

The counts come from ``flow/lib/eco_record.py`` on the trial layout with 167 violations left
(``eco/first_route.odb``). The cells added hold the 2,953 of the cone, about 1,200 repair
buffers, diodes and ties, and the cells removed the 2,897 of the cone with their diodes and
the spares' ties. The four resized cells are the spare flops of banks 5 and 9, which took
the flags and were stitched into the core chains after bank 1's and bank 9's ``read_done``.
The 39 moved cells are antenna diodes whose names the diode repair gave out again.

The netlist of that trial layout, proved by ``make equivalence-eco-final`` against the patched
RTL, was found equal in 4 s. The same job on the frozen routed netlist was found not equal, as
it must be. ``signoff run`` of ``wrp_top_eco`` with ``--only frozen`` on the trial layout's
DEF passed placement, ports, pins, pin order and outline, with the exceptions covering 2,914
changes; its first try failed only on an exception (the fill) that matched nothing, which
is now gone.

``signoff run`` with ``--only frozen,timing`` on the same DEF, before any routed repair and
with the router's violations still in it, gives the timing below. The loop is the worst path:
lane 1's head address through the grant merge to lane 2's credit count.

======================  ============  ============  ============
mode and check          slow          typical       fast
======================  ============  ============  ============
func setup              -0.476 ns     +2.127 ns     +2.628 ns
func hold               +0.274 ns     +0.154 ns     +0.073 ns
shift setup             +1.559 ns     +3.908 ns     +5.257 ns
shift hold              +0.274 ns     +0.154 ns     +0.073 ns
======================  ============  ============  ============

::

    fail setup/func/slow_1p08V_125C: -0.47585 ns (at least 0),
      u_bank_field.g_port[1].u_port.head_addr[9]$_DFF_P_/Q to
      u_bank_field.g_port[2].u_port.credits_owed[0]$_DFF_PP0_/D; 49 of 9733 endpoints miss, by 8.991 ns
    fail slew/func/typ_1p20V_25C: 246.9 ps (at most 150), spare_bank9_flop_1/CLK; 8 of 4016 pins over

It also fails a few slew and load limits (at most 6 pins a corner, among them a repair
buffer at 341 fF against 300) and the clock slew at the flag flop that took spare flop 1 of
bank 9, whose clock net it joined without a buffer of its own.

Not run, and what is next
-------------------------

No timing on a clean route exists for the ECO, so setup and hold after the ECO are known only
from the global routes and the trial above. The routed repair, the
antenna rounds, the final stage, the scan shift simulation on the ECO netlist, the ECO
record in ``runs/eco`` and the sign-off run all follow a clean route. The spares of the frozen
design to come (scan spares beside every arbiter and gather port) are handled by the stage but
were not tried, since run 008 has only plain spare flops beside the arbiters. The stand-in
patch was run only to its first detailed route. Lowering the load of the middle channel is the
next work: a placement density for the new cells closer to the frozen cone's own, the
address mux cells kept beside their banks, or a frozen design with more room there.
