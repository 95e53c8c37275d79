========================
wrp_top floorplan
========================

The top level is a rectangle of about 2.9 x 2.4 mm. The two far lanes stand along its
north edge and the two near lanes along its south edge, and the bank field of 18 two-port
SRAMs fills the middle in four columns and five rows, with a routing channel between each
lane row and the bank field and two more inside the field. Every size below is computed by
``flow/wrp_top/floorplan.tcl`` and ``flow/wrp_top/pdn.tcl`` at run time from the lane's
abstract view, the SRAM's LEF and the settings named here, so a new lane view moves the
outline without an edit. The runs that produced the figures are listed in `Runs`_, and each
figure names its run (F1 to F13).

Outline
=======

The width is set by the bank field: four columns of 685.49 um SRAMs with three column gaps,
plus a margin of 4.8 um (10 sites) on each side. The two lanes of a row are narrower and
stand centred, 20.16 um apart. The height is the sum of the bands below, each rounded up to
whole cell rows of 3.78 um, plus a margin of one row at the north and south edges.

.. list-table:: Bands from north to south (run F6)
   :header-rows: 1
   :widths: 20 16 64

   * - band
     - height (um)
     - contents
   * - lanes 0 and 1
     - 548.10
     - ``u_lane0`` west, ``u_lane1`` east, R0, pins facing south
   * - channel U
     - 52.92
     - gather ports and return registers of the far lanes, interface of banks 0 to 3
   * - rows 1 and 2
     - 446.04
     - banks 0 to 3 (MX, pins north) back to back with banks 4 to 7 (R0, pins south)
   * - channel M1
     - 37.80
     - interface of banks 4 to 7, crossbar
   * - row 3
     - 223.02
     - writer logic in the west half, line buffers 0 and 1 in columns 2 and 3 (R0, pins south)
   * - channel M2
     - 45.36
     - interface of banks 8 to 11 and of the line buffers, output merge
   * - rows 4 and 5
     - 446.04
     - banks 8 to 11 (MX, pins north) back to back with banks 12 to 15 (R0, pins south)
   * - channel L
     - 60.48
     - gather ports and return registers of the near lanes, interface of banks 12 to 15
   * - lanes 2 and 3
     - 548.10
     - ``u_lane2`` west, ``u_lane3`` east, MX, pins facing north

A macro row is 219.77 um; the pair of rows that stand back to back takes 59 cell rows each,
so 3.25 um is left between them and every macro starts on a row boundary. With the lane's
view (1155.84 x 548.10 um) the die is 2892.96 x 2415.42 um, 6.988 mm2, at an
aspect of 1.198 (run 029). The outline limit is 7.0 mm2.

The lane's height sets both lane bands, and the outline has no room for another row, so
the lane keeps 141 cell rows and grows in width as its cells grow, at 66% utilization.
Its width only has to leave the two lanes of a row within the bank field's width. The
lane was 1096.32 um wide until run 028, and the overrun check's records of the requests
in flight made it 1155.84 um in run 029, where at its earlier two-to-one aspect it would
have taken three rows more and six at the top. ``make check-targets`` holds the placed lane
to 548.10 um, and ``check-targets-lane-bad`` shows a copy one row taller failing.

Macro positions
===============

Macros and lanes are found by their master (``RM_IHPSG13_2P_512x32_c2_bm_bist``,
``wrp_lane``). A bank's number and a line buffer's are the last index in the instance name,
a line buffer is the SRAM whose name contains ``line``, and a lane's number follows
``lane`` in its name. Each is placed with ``place_macro -exact`` on whole sites and rows
from the core's corner, so on the manufacturing grid, and fixed.

.. list-table:: Lower left corners, run F6
   :header-rows: 1

   * - instance
     - x (um)
     - orientation
   * - bank column 0, 1, 2, 3
     - 4.80, 735.84, 1466.88, 2197.92
     - see the band table
   * - line buffers 0, 1
     - 1466.88, 2197.92
     - R0
   * - lanes 0 and 2
     - 337.92
     - R0, MX
   * - lanes 1 and 3
     - 1454.40
     - R0, MX

Column gaps
===========

Metal5 and TopMetal2 run east-west and TopMetal1 north-south, and the SRAMs block Metal1 to
Metal4, so a wire crosses a macro row only on TopMetal1 over the macros or on Metal2 and
Metal4 in a column gap. The floorplan counts the wires that cross each pair of bank rows
from the lane's port widths and the SRAM's pins:

.. list-table:: Wires across one pair of bank rows, R=1
   :header-rows: 1

   * - kind
     - count
     - from
   * - requests and credits of the two lanes beyond the band
     - 2 x 42
     - ``gq_*``
   * - returns to those lanes
     - 2 x 100
     - ``gr_*``
   * - pixels
     - 2 x 26
     - ``px_*``
   * - mesh access
     - 2 x 78
     - ``cfg_*``
   * - line control and writer status
     - 2 x 40
     - ``ln_*``
   * - requests of the other lane row, to the band's banks
     - 2 x 42
     - ``gq_*``
   * - read data of the band's four banks, to the crossbar
     - 4 x 32
     - ``B_DOUT``
   * - writer's bus
     - 46
     - ``A_DIN``, ``A_ADDR``, bank select and valid
   * - total
     - 830
     -

At R=2 the same count gives 1,188.

TopMetal1 is counted at its width plus its spacing, 3.28 um, since the kit's track pitch of
2.28 um would place wires closer than the spacing rule. A strap of the grid takes its width,
a spacing and a wire on each side, 2.17 tracks for a 2.2 um strap, so the straps of
`Power grid`_ leave 95.3% of the tracks and 797 tracks lie over the four macro columns. In a
gap, Metal2 and Metal4 count at the share that the global router leaves them after the
flow's layer adjustments (35% and 85%), and TopMetal1 over the gap counts too: 2.79 tracks
per um of gap.

The first global route (run F1) crossed each band 1.14 times for every net that crosses it,
since trees branch on both sides and some nets come back, so the count is taken at 70% use.
The three gaps then share ``830 / 0.7 - 797 = 389`` tracks:
``389 / (3 x 2.79) = 46.5 um``, 46.56 um on the site grid. At R=2 the gaps would be
108.00 um.

.. list-table:: Crossing a band in the global route
   :header-rows: 1

   * - run
     - gap (um)
     - nets across rows 1 and 2
     - route crossings
     - TopMetal1 / Metal2 / Metal4
     - gcell edges short of tracks
   * - F1
     - 22.08
     - 870
     - 993
     - 648 / 129 / 216
     - 918
   * - F3
     - 45.12
     - not counted
     - 960
     - 552 / 148 / 260
     - 0

Run F1 overflowed in every gap while TopMetal1 over the macros still had room; the router
prefers the gaps, which need fewer vias, so the gaps are sized at the router's own shares.
Gaps 0 and 1 stay busier than gap 2 in every run, because the lanes carry their request and
return pins in the west half of their edges and the middle of row 3 (the writer's half) is
west of centre. Overflow left in the gaps is counted against the adjusted Metal2 capacity
only: from run F3 on, no gcell edge in a gap is short of real tracks, and the detailed
router finishes there.

Channel heights
===============

The channels carry the cells at each bank's pins and the east-west wiring between the gap
mouths, the lane pins and the TopMetal1 crossings. Their heights were set from the
horizontal overflow that the global route after placement reports in each channel:

.. list-table:: Horizontal overflow after placement, in tracks
   :header-rows: 1

   * - run
     - U
     - M1
     - M2
     - L
     - heights U / M1 / M2 / L (um)
   * - F2
     - 721
     - 110
     - 107
     - 326
     - 45.36 / 52.92 / 52.92 / 45.36
   * - F3
     - 417
     - 57
     - 48
     - 168
     - 52.92 / 52.92 / 52.92 / 52.92
   * - F5
     - 383
     - 20
     - 29
     - 1,054
     - 52.92 / 45.36 / 45.36 / 52.92
   * - F6
     - 229
     - 25
     - 38
     - 99
     - 52.92 / 37.80 / 45.36 / 60.48

Channel M1 has SRAM pins on one side only (row 3 turns its back to it) and the lightest
load, so it gave two rows to channel L. The overflow in L in run F5 was at its west end, where
the return bus of lane 2 runs east from its registers to the lane's ``gr_data`` pins; with
two more rows it fell from 1,054 to 99 tracks. In U
the overflow gathers at the mouths of gaps 0 and 1, so cells are kept out of those two
mouths during global placement (soft blockages over the channel's height and a gap's width
to each side). Holding the lanes' port registers in their own channels by placement regions
was tried in run F5 and made every channel worse (44% of the die over capacity with the
gather ports held, 35% with the return registers alone), because the arbiters and the
crossbar then pulled wires back across the bank field; it is not used.

Keep-outs
=========

- Rows that touch a macro are cut, so no rail lies on an SRAM's Metal1 obstruction, and the
  row pieces left in the column gaps and between the lanes go with them (``cut_rows
  -row_min_width``).
- Rows also stop 2.40 um (5 sites) short of a macro's sides and 2.52 um short of its top
  and bottom, for the wells. The SRAM's NWell fills its outline (and 0.225 um past its south
  edge), and the kit's decks read it as a well of its own net with a buried layer 1 um
  inside it. A cell's NWell reaches 0.3 um past its sides and 0.39 um past its row, so the
  rows leave the 1.8 um of PWell that rule NW.b1 asks between the two wells, and the buried
  layer keeps its 2.2 um from the cells' NWell (NBL.d). With rows up to 0.48 um from line
  buffer 0, the writer's cells had stood 0.24 um from it (NW.b1, NBL.c and NBL.d in the
  first sign-off of the top). The lanes keep their own NWell 4.5 um inside their outline.
- A hard placement blockage covers the next row in front of every SRAM's and lane's pin
  edge, so cells keep two rows from the pins.
- Hard blockages keep cells out of the column gaps of the bank rows and the channel between
  the lanes of a row, which carry wires only.
- Before global placement, 80 x 24 um of channel in front of each bank's read port is held
  at 50% density, for the spare cells placed there (see `Spare cells`_). The room for the
  late change's cells is held by hard blockages (see `Held room`_).

Pins
====

Pins are placed by ``place_pin`` at computed places: a group is centred at the middle of a
band on the west or east edge (Metal3, 0.84 um apart) or at the middle of a margin on the
north edge (alternately Metal2 and Metal4, 0.48 um apart).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - pins
     - edge
     - place
   * - ``vin_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - west
     - middle of row 3, beside the writer
   * - ``vout_*``
     - east
     - middle of channel M2, beside the merge
   * - ``reg_*`` (79), ``mcu_clk``, ``mcu_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - north
     - middle of the margin west of lane 0, 40 um wide
   * - ``scan_in``/``scan_out`` 0 to 3
     - west, east
     - channel U, 10 um below its middle (lanes 0 and 1)
   * - ``scan_in``/``scan_out`` 4 to 7
     - west, east
     - channel L, 10 um above its middle (lanes 2 and 3)
   * - ``scan_in[8]`` to ``[14]``
     - west
     - north lane row, U, M1, row 3, M2, L, south lane row
   * - ``scan_out[8]`` to ``[14]``
     - east
     - north lane row, U, M1 (two), M2, L, south lane row

Power grid
==========

.. list-table:: Grid, run F6
   :header-rows: 1
   :widths: 14 12 16 58

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - Metal1
     - 0.44
     - rows
     - rails on every cell row
   * - Metal4
     - 1.0
     - 50.4
     - straps over the cell areas, cut back from the column gaps and from the first rail in
       front of each lane's pins
   * - Metal5
     - 2.0
     - 20.16
     - over every SRAM, across its Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - TopMetal1
     - 2.2
     - 302.4
     - north-south over the core outside the lanes, VDD and VSS 151.2 um apart
   * - TopMetal2
     - 4.8
     - 50.4
     - east-west over the whole die, lanes included, to the west and east edges

Vias join Metal1 to Metal4 and to TopMetal1, Metal4 and TopMetal1 to TopMetal2, the SRAMs'
Metal4 pins to Metal5 and Metal5 to TopMetal1. The lanes bring their supply on TopMetal1
straps, which a macro grid joins to the TopMetal2 straps above with vias alone.

The TopMetal1 pitch is the one that the column gaps assume. Its offset is searched on the
site grid for the largest clearance from every SRAM and lane side, 14.12 um in run F6: a
strap ending over a macro's side landed its via on a sliver of the SRAM grid's Metal5
(18 router violations in run F3). The Metal4 straps came in after run F4, where the rails ran
up to 302 um between TopMetal1 vias and the worst static drop was 2.85% of 1.08 V; with
them a rail meets a via of each net every 50.4 um.

TopMetal2 lines are at most 5 um wide, so the kit's rule TM2.bR (5 um between lines wider
than 5 um over a run of 50 um) does not apply to the grid or to signal wires beside it; the
target check measures it on every layout. The grid is fed only at its TopMetal2 strap ends on
the west and east edges, 96 pins a net, each 9.6 um long, and these are the sources of the
drop analysis. Its share of the IR budget is 1.5%.

Scan chains and clock
=====================

The top's flops become scan flops after the floorplan, before the grid, and are stitched by
location after global placement. Chains keep to the open areas between the pairs of bank
rows, so no chain crosses a macro row: the north (lane margins and channel U) holds chains
8 and 9, the middle (M1, the writer's half of row 3, M2) chains 10 to 12, and the south
(channel L and lane margins) chains 13 and 14, all on ``clk``. Chain 15 holds every flop on
``mcu_clk``. Inside an area the flops are split into bands from north to south and snaked
through 40 um strips from west to east, and a chain whose last flop would be a
synchronizer's first stage ends on the flop before it.

The tree on ``clk`` takes each lane's ``clk`` pin as a sink with the insertion delay of the
lane's timing view (about 1.1 ns at the slow corner). Each SRAM's ``B_CLK`` must lead the
registers that capture ``B_DOUT`` by 0.2 ns. The lead is read without derates, and sign-off's
5% on the two branches below their common buffer takes about 0.09 ns of it: with the 0.1 ns
of runs F6 and F7, the read path of bank 11 kept +0.04 ns at sign-off. Up to F14 the pin
itself was moved one buffer stage up where the lead was short, at most twice, and a group of
moved pins that took a net past the kit's fanout limit of 8 went to a copy of its driver. In
F14 that left five SRAM clock pins on tree nets that a ``buf_2`` drove over 450 to 650 um,
at 0.66 ns of slew against the SRAM's 0.595 ns, and line buffer 0's clock 0.35 ns late. Since
F15 each ``B_CLK`` hangs on a ``sg13g2_buf_8`` of its own (``bank3_clock_buffer``), which
stands at the driver of the tree net that it hangs on and drives the SRAM alone. It starts on
the SRAM's leaf net and climbs one stage while the lead is short, at most three times, never
onto the clock port's net or a net at the fanout limit, and a climb that shortens the lead is
undone. In F15 the SRAM clocks led by 0.167 ns (bank 6, below a full net) to 0.344 ns.

Spare cells
===========

The late change (a registered aged flag in each gather port and one more grant level in each
bank's arbiter) is made as an ECO on the routed top, so its cells must find room beside the
logic that they join. Spare cells are placed after global placement, beside each bank's
arbiter (at the middle of the cells that drive the bank's ``B_ADDR`` and ``B_MEN`` pins) and
beside each gather port (at the middle of its ``head_*`` registers). Their numbers come from
the change itself: the gather port and the bank unit were synthesized alone with the top's
settings, frozen and with the late change's patch, and the cells that the patch adds were
counted (run 013).

.. list-table:: Cells of the late change per unit, and the spares beside each
   :header-rows: 1

   * - unit
     - cells added
     - area added (um2)
     - cells removed
     - new flops
     - spare flops
     - spare gates
   * - gather port
     - 84
     - 874
     - 28
     - 1 (``head_aged``)
     - 2
     - 17
   * - bank unit
     - 63
     - 602
     - 35
     - 0
     - 2
     - 13

Each unit gets its new flops and one more as spare scan flops, and about a fifth of its added
cells as gates, in the kinds that the patch adds most: at a port four ``o21ai``, three
``nand2``, two each of ``a22oi``, ``nand4``, ``xor2``, ``nor2`` and ``inv``, and at a bank
three each of ``a22oi`` and ``a21oi``, two each of ``o21ai``, ``nand3`` and ``inv`` and one
``nand2b``. That is 316 spare cells in all, 40 of them flops, and each has a tie cell of
its own. The gates are kept by dont_touch.

The spare flops are the kit's scan flop (``sg13g2_sdfrbpq_1``), so a flag flop mapped onto
one is already a scan cell in a chain. Each takes ``clk``, ``scan_en`` and the reset of the
registers beside it (a bank's ``read_done``, a port's ``head_valid``), its D input is tied low,
and it is stitched by location into the ``clk`` chain of its area with every other flop. A
spare that a reset held would not shift, which is why a tied reset is never taken. The chain
target fails if any spare flop is outside the ``clk`` chains, and the scan shift simulation
counts them with the rest.

Kept nets
=========

The late change replaces each bank's grant order and adds logic that reads the gather ports'
heads, so the frozen netlist keeps the nets between which that logic stands under fixed
names. The names are listed once, in ``flow/wrp_top/kept_nets.tcl``, which synthesis, the
floorplan stage and the checks read.

.. list-table:: Kept nets, as they appear in the final netlist and DEF
   :header-rows: 1
   :widths: 46 12 42

   * - name
     - count
     - what
   * - ``u_bank_field.bank_request[N]``, N = 12 x bank + candidate
     - 192
     - the arbiter's inputs, candidate = 3 x lane + word
   * - ``u_bank_field.g_bank[b].u_bank.winner[c]``
     - 192
     - the arbiter's outputs, read by the address mux, the merge and the crossbar
   * - ``u_bank_field.g_port[l].u_port.head_stamp[i]``, ``.next_stamp[i]``
     - 96
     - the head's entry stamp and the next head's
   * - ``u_bank_field.g_port[l].u_port.head_load``, ``.head_leave``, ``.head_valid``
     - 12
     - the head's advance
   * - ``u_bank_field.g_port[l].u_port.occupancy[0]``
     - 4
     - the complement of ``buffer_empty``, which synthesis folds into its readers
   * - ``u_bank_field.now[i]``
     - 12
     - the field's cycle count

In the DEF every bracket of these names is escaped (``u_bank_field.g_bank\[3\].u_bank.winner\[0\]``).
Synthesis builds ``wrp_bank_arbiter`` apart, once for all 16 banks, and flattens it into the
netlist with its instance path in its cell names (``u_bank_field.g_bank[3].u_bank.u_arbiter._14_``),
so nothing of the address mux, the merge or the crossbar is shared with it. A bound of 2.1 ns
across the arbiter makes it a tree of four gate levels (about 22 cells a bank). Layout repair
rebuilds logic across nets and removes buffers, which took 167 arbiter cells and 32 kept nets
away before the clock tree in a first trial, so the floorplan stage keeps every arbiter cell and
the gate that drives each kept net from repair. Each repair stage sizes them once by timing
alone. Buffers that repair puts on a kept net stand behind its driver, so the net keeps its
name. ``make check-targets-kept`` reads the final DEF and netlist and fails when a kept net is
missing, undriven or unread, or when a cell outside an arbiter reads a net inside it.

Held room
=========

Beside each bank's arbiter, each gather port's head clock gate and, for the order logic that
reads all four ports, at the middle of the four gates, the place stage holds a room for the
late change's cells. The gate takes the head's load, on which the change's flag selects, and
stands in a cell row, while a port's head registers can lie on both sides of a pair of bank
rows with their middle over the SRAMs. The rooms are sized from the change's placed trial
(``eco/aged_grant.patch`` on the release 1.0 RTL, synthesized with the frozen script), since
the patch does not yet apply to the reuse RTL. The new cells may fill a room to 60%.

.. list-table:: Held rooms
   :header-rows: 1

   * - room
     - cells of the trial (um2)
     - rows
     - size (um)
   * - ``held_bank0`` to ``held_bank15``
     - 680 (about 80 cells, against 22 of the frozen arbiter)
     - 4
     - 75.36 x 15.12
   * - ``held_port0`` to ``held_port3``
     - 640 (the aged flag and its stamp compares)
     - 4
     - 70.56 x 15.12
   * - ``held_order``
     - 4,480 (the six order registers with their compares and fan-out)
     - 6
     - 329.28 x 22.68

A room is centred on the logic that it serves and moves by rows and half widths to the nearest
place where rows cover it whole and no macro, halo or other room lies. Each room is a hard
placement blockage, so no frozen cell stands in it, and a routing blockage on Metal1 and on
Metal2, so the frozen route leaves those layers free and a new cell can be placed there
without a short and reach its pins from Metal2. The cells that global placement had put
there are moved out by detailed placement.

The ECO stage finds the rooms in two ways. Each room is a region of the database and of the
DEF (``REGIONS``, type ``GUIDE``), named ``held_bank<b>``, ``held_port<l>`` or
``held_order``, with its blockages at the same box. The place stage also writes
``build/wrp_top/place/held_rooms.txt`` with one line a room: its name, the box in um and the
cell area held. To place the change's cells the ECO stage removes a room's placement and
Metal1/Metal2 blockages first. ``make check-targets`` holds every room on the placed layout:
a region with its three blockages, rows for the held area, no cell in it, and its centre
within 150 um of the logic that it serves (the arbiter's cells, the head clock gate, or the
middle of the four gates). On the placements of runs 028 and 029 the order room misses this,
at 192 and 183 um: the gates of ports 2 and 3 stand in channel L and those of ports 0 and 1
north of channel M2, so their middle falls over bank row 4 and the nearest free rows are in
channel M2. The miss is on the pending list.

Runs
====

Runs F1 to F4 used a stand-in for the lane, an outline of 1.08 x 0.54 mm (the plan's R=1
estimate) with the port list's pins on its south edge, and an R=1 netlist of the top; their
figures are estimates. Runs F5 and F6 used the lane's own views and the top netlist of
``make synth-top`` at R=1, and runs F7 and F8 the same with the routed lane of the lane's
sign-off. The timing figures are at the slow corner (WNS and TNS from the
stage reports: global routes after placement, estimates after the tree and the global
route, extraction at the final stage).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - change
     - result
   * - F1
     - gaps from the count with Metal2 and Metal4 counted whole, 80% use, TopMetal1 straps
       4 um at 151.2 um
     - 6.789 mm2; global route: 33% of the die over capacity, 918 gcell edges short of
       tracks, all gaps overflowing
   * - F2
     - gaps at the router's shares (35.04 um)
     - 6.883 mm2; 23% of the die over, 20 edges short
   * - F3
     - TopMetal1 straps 2.2 um at 302.4 um, 70% use (45.12 um gaps), all channels
       52.92 um, chains by area
     - 6.999 mm2; 8% over, no edge short; routed with 18 violations on the grid's vias,
       WNS +0.21 ns
   * - F4
     - TopMetal1 offset searched, cells out of the U mouths, two-row pin halos
     - routed with no violation, WNS +0.18 ns, hold +0.13 ns; static drop 2.85%
   * - F5
     - lane views and netlist of R=1, Metal4 straps, register port in the north-west
       margin, M1 and M2 45.36 um, one-row die margins
     - 6.977 mm2; placement WNS -1.14 ns, TNS -12.07 ns before repair, 12% over; routed
       with 1 violation (a Metal2 spacing at ``u_lane1``'s ``scan_out[3]`` pin), WNS
       -0.27 ns before extraction and +0.07 ns, hold +0.03 ns after; static drop 0.56%
       (VDD) and 0.43% (VSS) at the slow corner with the library's default activity and
       without the lanes' own draw
   * - F6
     - M1 37.80 um, L 60.48 um; spare flops on ``clk``
     - 6.977 mm2; placement WNS -0.61 ns, TNS -3.60 ns before repair, 12% over, no edge
       short, 1,847 tracks of overflow (3,106 in F5); after the tree WNS +0.20 ns, hold
       +0.10 ns; routed with 1 violation (a Metal2 spacing at ``u_lane3``'s
       ``scan_out[7]`` pin, which the lane's own Metal2 obstruction comes within 0.32 um
       of), WNS +0.17 ns before extraction and +0.21 ns, hold +0.06 ns after; static drop
       0.48% (VDD) and 0.55% (VSS); all 29 floorplan and scan targets met, and the early
       sign-off run passes on the placed layout
   * - F7
     - rows 2.40 um from a macro's sides and 2.52 um from its ends; diodes beside SRAM
       inputs driven from over 50 um away; slew, load, hold and setup repaired again on
       the detailed routes; tree nets kept within the fanout limit
     - placement WNS -1.93 ns before repair; after the tree WNS +0.14 ns, hold +0.10 ns;
       routed with no violation, WNS +0.05 ns and hold +0.08 ns on extracted wires;
       sign-off (slack, electrical, antenna, routing) setup +0.04 ns, hold +0.05 ns, no
       antenna or limit fault; no well spacing fault at any macro
   * - F8
     - SRAM clock lead 0.2 ns; limits judged with the corners' capacitance spread before
       the last repair; the lane's gate areas counted on every layer
     - after the tree WNS +0.30 ns, hold +0.10 ns; routed with no violation, WNS +0.29 ns
       and hold +0.08 ns on extracted wires; 32,784 cells; sign-off setup +0.285 ns, hold
       +0.055 ns, no antenna or limit fault; static drop 0.53% (VDD) and 0.45% (VSS)
   * - F9
     - the same floorplan, design after the gather attempts (run 008): entry stamps,
       credits sent by the top and the rate counters; a setup miss of a few endpoints on
       global routes goes on to the repair on detailed routes
     - 36,416 cells; global routes WNS -1.07 ns on two endpoints; routed with no
       violation, WNS +0.17 ns and hold +0.04 ns on extracted wires; sign-off setup
       +0.009 ns, hold +0.051 ns (run 011)
   * - F10
     - the same floorplan at Q = 6 (run 013): spare scan flops beside the arbiters and the
       gather ports, the top's repair trading more area for period, the reset tree repaired
       against the shift constraints, a second repair on global routes after a miss
     - 36,981 cells; the loop +0.178 ns after the tree; global routes -1.872 ns and
       -0.113 ns after the second repair; routed with no violation, WNS +0.12 ns and hold
       +0.08 ns on extracted wires; sign-off slack setup +0.147 ns (the loop at least
       +0.152 ns), hold +0.021 ns
   * - F11
     - as F10, with a reset branch of its own from the synchronizers' bypass mux to the
       four lanes' ``rst_n`` pins, aimed 1.2 ns early in shift mode for the lane's own reset
       tree; the routed repair aiming 0.3 ns; slews and loads judged again on the last
       routes, with a buffer beside any SRAM input within 5% of its slew limit (run 016)
     - 37,022 cells; global routes -0.468 ns and +0.134 ns after the second repair; four
       SRAM inputs of banks 0 and 1 buffered in two rounds; routed with no violation, WNS
       +0.24 ns and hold +0.08 ns on extracted wires; flat timing met in every mode and
       corner (shift slow +0.845 ns on the sign-off parasitics)
   * - F12
     - release 1.0's RTL with the second freeze's flow: arbiters built apart and kept nets,
       21 held rooms with Metal1 and Metal2 blockages, setup repair aiming 0.4 ns after the
       tree (run 020)
     - 37,770 cells; the loop +0.38 ns on extracted wires (+0.18 ns in F11); routed with
       no violation, WNS +0.14 ns and hold +0.08 ns; every kept net in the final netlist and
       DEF, no routed Metal1 or Metal2 wire in a room
   * - F13
     - the reuse RTL (33,590 cells after synthesis) on the same floorplan, placed eight ways
       (run 020)
     - 46,221 cells placed; at best 24% of the die over capacity, and 1,689 to 37,907 gcell
       edges short of tracks against 2 in F12; not routed
   * - F14
     - the second freeze's RTL with F12's flow, each SRAM's ``B_CLK`` moved up the tree by
       the pin itself, the route stage leaving SRAM clock pins unbuffered (run 023)
     - 38,357 cells; routed with no violation; setup -0.060 ns at sign-off on line buffer
       0's reads and five SRAM clock slews at 0.658 ns against 0.595 ns, from the long
       ``buf_2`` tree nets that the pins were moved onto; loop +0.006 ns at the final stage
   * - F15
     - as F14, each SRAM's ``B_CLK`` on a ``buf_8`` of its own at the tree buffer it climbs
       to (lead 0.2 ns), repair on global routes aiming 0.3 ns (run 024)
     - 38,250 cells; routed with no violation; sign-off setup +0.154 ns and hold
       +0.067 ns, every SRAM clock slew within its limit; the loop +0.302 ns on sign-off's
       parasitics; port registers' clock within 0.231 ns of their mean. The same with a lead
       of 0.3 ns did not route (11,235 violations left)

The gather window's layouts on this floorplan (run 007) did not route: with the window on
all four ports the column gaps overflowed, and on the near ports alone the detailed router
did not converge.

The drop analysis of ``flow/wrp_top/final.tcl`` adds each lane's draw when
``LANE_POWER_W`` gives the four lanes' power; no run has had that figure yet, so the drop
through the top grid with the lanes' current is still to be measured.
