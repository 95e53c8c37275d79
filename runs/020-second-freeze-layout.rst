Run 020: the second freeze's top flow
=====================================

The second freeze keeps each bank's arbiter between named nets, holds room for the late
change's cells, lifts the arbitration loop's margin and takes in texel reuse (commit 1d1ea73).
This run builds the flow for all four and lays out the top with it, first on release 1.0's RTL
and then on the reuse RTL merged from the main line. The lane is release 1.0's, unchanged.

Kept nets
---------

Synthesis now builds ``wrp_bank_arbiter`` apart and writes it flat with its instance path in
its cell names, and keeps the 508 nets of ``flow/wrp_top/kept_nets.tcl`` under their names
(``doc/floorplan.rst``, section "Kept nets"). Built in place, each arbiter was a chain of
seven or eight small gates; a bound of 2.1 ns across it has it built once for all banks as a
tree of four levels, with the same 22 cells. On release 1.0's RTL no cell outside an
arbiter reads a net inside it, in the synthesized netlist as in the routed one.

The first placement with these nets lost them: the repair at placement and after the tree
rebuilds logic across nets and removes buffers, and after the tree 188 of the 355 arbiter cells
and 32 kept nets (17 requests, 5 winners and 10 of the ports' nets, among them ``head_leave``
and ``buffer_empty``) were gone. The floorplan stage now keeps the arbiters' cells and the gate
that drives each kept net from repair, and each repair stage sizes them once by timing alone.
Buffers that repair adds to a kept net stand behind its driver, so the driver's net keeps its
name (the ``now`` nets of release 1.0 already showed this). In the reuse RTL ``buffer_empty``
is a port of the gather port whose inverter synthesis folds into its readers, so its
complement ``occupancy[0]`` is kept in its place.

Held room
---------

The late change's patch does not apply to the reuse RTL yet, so the rooms are sized from its
placed trial on release 1.0's RTL, synthesized with the frozen script with the arbiter and
gather ports kept apart for counting: 80 cells and 680 um2 a bank (against the frozen arbiter's
22 cells and 193 um2), 51 to 58 cells and up to 637 um2 a port (640 held), and 4,480 um2 more
in the field for the six order registers, their compares and the flags' fan-out. Each room
holds its area at 60% and is a hard placement blockage, a Metal1 and a Metal2 routing blockage
and a named region (``held_bank3``), listed in ``build/wrp_top/place/held_rooms.txt``. All 21
rooms came to stand in the open half of row 3, where placement gathers the arbiters and the
heads.

Only 304 of the 13,539 router violations of one layout below lay within 20 um of a room, so the
rooms' blockages are not what held the router back.

Loop margin
-----------

Release 1.0 met the loop by +0.097 ns at sign-off (port 1's ``head_addr`` into its head clock
gate). After the clock tree the time went to three places: chains of ``inv_1`` and ``buf_1``
that repair had left on a head address's fan-out to the 16 address muxes and the merge's
compares (2.6 to 2.8 ns from the register to the first compare gate), the arbiter's chain
of seven gates, and the head clock gate, which is clocked 0.85 to 1.3 ns ahead of the
registers that launch into its enable. Repair stopped at 0 ns of slack and left the chains
alone.

================================================  ==========================  ======================
layout of release 1.0's RTL, slow corner           loop after the tree (ns)    note
================================================  ==========================  ======================
arbiter in place, nets kept, repair free           +0.085                      names lost
arbiter cells and drivers kept                     -0.047
the same, kept cells sized once a stage            +0.051
arbiter bound to four levels                       +0.076
heads set down in the middle before placement      -0.247                      not kept
setup repair aiming 0.4 ns after the tree          +0.483                      170 cells more
the same settings, the layout routed below         +0.220                      another placement
================================================  ==========================  ======================

Setting each port's head registers down in a block of its own in the middle before global
placement made the loop worse, because the blocks spread the four ports 250 um apart, and it
was dropped. The clock stage's repair now aims 0.4 ns past the constraints. The same margin
in the route stage's repair on global routes made the second repair worse (-0.105 ns, then
-0.643 ns) and left the detailed router at 11,147 violations, where it gave up; the route stage
aims at 0 as before.

Texel reuse
-----------

The reuse RTL synthesizes to 33,590 cells and 610,579 um2 of standard cells, against 21,482
cells and 378,821 um2 for release 1.0's RTL with the same script: 232,000 um2 more, with 7,188
registers instead of 4,424. Placement puts the tags and entries in the lane rows' margins, but
the histories and return logic of lanes 1 and 3, whose pins lie in the west half of their
edges, 550 um from their margins, end up across the field: lane 1's history partly in the
south-east margin and port 3's tags and entries in the south-west one. The nets across the
bank rows rose from 822 to 962 (rows 1 and 2) and from 865 to 1,210 (rows 4 and 5), where the
column gaps were sized for 820.

==========================================  ==============  ============  ===================
placement of the reuse RTL                   die over 115%   gcell edges   WNS / TNS at
                                                              short         placement (ns)
==========================================  ==============  ============  ===================
release 1.0's RTL, same flow (reference)     23%             2             -2.39 / -55
1. placer's choice                           34%             3,557         -4.00 / -690
2. each lane's reuse and entries held in     36%             37,907        -12.44 / -886
   its margin (fence)
3. each lane's history and tags guided to    35%             22,071        -5.87 / -1,092
   its margin
4. soft blockages at every gap mouth of U    33%             9,342         -5.77 / -1,016
   and L
5. density 0.5 instead of 0.6                32%             4,104         -6.29 / -710
6. lanes 1 and 3 mirrored about y, their     28%             8,176         -11.62 / -1,784
   pins beside the east margins
7. placement by wire length alone            36%             1,689         -6.49 / -2,510
8. each lane's history set down in its own   27%             3,303         -3.12 / -136
   margin during global placement
9. as 8, with lanes 1 and 3 mirrored         24%             4,070         -5.50 / -757
10. as 8, by wire length alone               32%             6,644         -7.25 / -1,081
==========================================  ==============  ============  ===================

Attempt 8 put the nets across rows 4 and 5 back to 975 and those across rows 1 and 2 to 814,
and timing at placement came closest to the reference, but the crowding moved to the
corners where the lane margins meet channels U and L (372% at 316.8, 619.2 um): a lane's
history and its return logic exchange about 200 bits there with the crossbar and the lane's
pins, and a channel of 53 to 60 um has about that many horizontal tracks left over the
returns and requests that it already carries.

The placer's choice went on through the clock tree (loop +0.067 ns, the head gate clocked
1.27 ns ahead of the heads) to the route stage. Its global route left 2,663 gcell edges short
of tracks, and 22,124 after the repair on global routes, where the tool reads that the layout
is unlikely to close; the run was stopped before detailed routing, as was an earlier one with
2,823 and 19,823. No attempt came near the reference, so the reuse logic could not be placed
within the outline with routable congestion, and the second freeze has to go ahead without it
unless the outline or the channels may change.

Routes of release 1.0's RTL
---------------------------

The flow was then run to the end on release 1.0's RTL, synthesized with the new script, as the
freeze without reuse would be.

=================================================  ============================================
route stage                                        result
=================================================  ============================================
margin 0.4 ns after the tree and on global routes  global routes -0.105 ns, -0.643 ns after the
                                                   second repair; router gave up at 11,147
                                                   violations after 14 passes (Metal5 and
                                                   TopMetal1 over the western banks)
no margin anywhere                                 global routes +0.006 ns after the second
                                                   repair; router gave up at 13,539
rooms' routing blockages removed, margin 0.4 ns    stopped by the route stage at -0.427 ns on
                                                   global routes
margin 0.4 ns after the tree only                  global routes -0.791 ns, +0.209 ns after the
                                                   second repair; routed with no violation
                                                   (39,735 at the first pass, 0 after about
                                                   100)
=================================================  ============================================

The last is the flow as committed, but for the port rooms, which stood at the middle of each
port's head registers; the committed place stage sets them at the head clock gate, which the
reuse RTL's placement needed (its heads' middles lay over the SRAMs, 213 um from any free row).
The layout is in ``build/try_R3``, beside make's own folder, which holds the reuse RTL. Its
figures:

=================================  ===============  ====================
figure                             release 1.0      this run
                                   (run 016)
=================================  ===============  ====================
cells after synthesis              21,586           21,482
cells routed                       37,022           37,770
setup, final stage                 +0.241 ns        +0.136 ns
hold, final stage                  +0.081 ns        +0.081 ns
router violations                  0                0
loop, final stage                  +0.176 ns        +0.381 ns
loop, sign-off slack check         +0.097 ns        +0.513 ns
worst setup, sign-off              +0.097 ns        +0.154 ns (SRAM read)
hold, sign-off                     +0.030 ns        +0.074 ns
cell utilization beside macros     29.0%            29.0% (placed)
die                                6.977 mm2        6.977 mm2
=================================  ===============  ====================

At sign-off (``signoff run --only slack`` on this layout, slow corner, 5% OCV and 0.23 ns of
uncertainty) the loop's worst path runs from port 3's ``head_addr[22]`` into its own head clock
gate at +0.513 ns, then port 3's ``head_addr[0]`` into port 1's gate at +0.547 ns; the worst
setup of all is bank 10's SRAM read at +0.154 ns. The paths into the banks' read addresses
keep +0.768 ns. On the flow's own extraction:

::

  loop final   0.381  u_bank_field.g_port[3].u_port.head_addr[22]$_DFF_P_/Q -> u_bank_field.g_port[3].u_port.u_head_gate.u_cell/GATE
  loop final   0.396  u_bank_field.g_port[3].u_port.head_addr[0]$_DFF_P_/Q -> u_bank_field.g_port[1].u_port.u_head_gate.u_cell/GATE
  bank final   0.268  u_bank_field.g_port[1].u_port.head_addr[16]$_DFF_P_/Q -> u_bank_field.g_bank[0].u_bank.u_sram.u_macro/B_ADDR[7]

The final DEF keeps the 21 regions and their 42 Metal1 and Metal2 blockages, and no routed
Metal1 or Metal2 wire lies in a room. The kept-net target passes on it (every kept net by name
in DEF and netlist, 352 cells under the 16 arbiters, no fault), and fails its planted copy on
both faults: bank 7's renamed winner net and a gate of bank 3's address mux moved onto a net
inside the arbiter. The flow check passes (11 of 11), and so do the floorplan and scan targets
on the placed layout (31 of 31) and their planted held-room case.

What was run and what was not
-----------------------------

Run: synthesis of both RTLs with the new script; placements and clock trees as listed, with
``make top-loop``; the route and final stages of release 1.0's RTL four times; the kept-net,
flow and floorplan targets with their planted cases; ``signoff run --only slack`` on the routed
layout of release 1.0's RTL. All at four layout threads, at most two layouts at a time.

Not run: detailed routing of the reuse RTL (stopped at its global routes, as above); the
whole sign-off, flat timing, scan shift, four-state and equivalence checks of the new
layouts; the late change's placed trial on the reuse RTL, since the patch does not apply to
it (the rooms rest on the trial on release 1.0's RTL); the ECO stage on the new frozen
database, which DR-27 asks for before the freeze is accepted.
