=============================
Arboga-WRP chip integration
=============================

``wrp_top`` is handed over as one hard block: a rectangle with its pins on three edges, its
own power grid up to TopMetal2, four placed copies of the ``wrp_lane`` partition inside and
18 two-port SRAMs. The chip sees only the ports of doc/interface.rst, the supply pins and the
views listed at the end. The frozen database is handed over with the ECO stage that puts the late change (the aged
grant order of the specification's late change section) into it. The ECO database of the
second freeze is built but not signed off (see `The ECO database`_). Both have the same outline, pins,
lanes and SRAMs, so everything below holds for both unless it says otherwise. Figures below
that come from a layout name the run that gave them.

Outline and pins
================

The outline is computed by the floorplan stage from the lane's abstract and the SRAM's LEF
(doc/floorplan.rst, Outline). It is 2892.96 x 2415.42 um, 6.988 mm2 (run 029), with
the far lanes along the north edge and the near lanes along the south edge. The block uses
every routing layer from Metal1 to TopMetal2, so the chip routes over it only where its own
TopMetal2 grid leaves room, which is best avoided.

.. list-table::
   :header-rows: 1
   :widths: 40 10 18 32

   * - pins
     - edge
     - layer
     - place
   * - ``vin_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - west
     - Metal3
     - middle of the writer's row
   * - ``vout_*``
     - east
     - Metal3
     - middle of channel M2, beside the output merge
   * - ``reg_*``, ``mcu_clk``, ``mcu_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - north
     - Metal2 and Metal4
     - margin west of lane 0
   * - ``scan_in[14:0]``
     - west
     - Metal3
     - beside the chains' own areas
   * - ``scan_out[14:0]``
     - east
     - Metal3
     - beside the chains' own areas
   * - ``VDD``, ``VSS``
     - west and east
     - TopMetal2
     - the ends of the east-west straps, 96 pins a net, each 9.6 um long

The renderer should sit to the west and the panel timing controller to the east, since
``vin_*`` has a 3.5 ns input delay (receiver adjacent) and ``vout_*`` 3.1 ns. The MCU may be
anywhere on the die: the register port is timed against 10.4 ns on its own clock.

Power
=====

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. Both are fed only at
the TopMetal2 strap ends on the west and east edges, and the chip's grid must reach those
pins from both sides. The static drop of 3% per rail is shared between the levels, because
their drops add: 1.5% (16.2 mV at 1.08 V) for the lane and 1.5% for the top, measured by each
level's sign-off run at the workload's power. The chip's own grid comes on top of these and
is not part of the block's budget.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - period
     - use
   * - ``clk``
     - 7.81 ns (128 MHz)
     - writer, gather path, lanes, merge, sequencer and the core half of the register port
   * - ``mcu_clk``
     - 20.83 ns (48 MHz)
     - MCU half of the register port, asynchronous to ``clk``
   * - both, ``shift``
     - 50 ns (20 MHz)
     - scan shift, both ports carry the tester's clock

Each clock port is driven by the equivalent of ``sg13g2_buf_8`` in the budgets. The tree on
``clk`` reaches the lanes' clock pins ahead of the top's own registers by the lanes'
insertion delay, so the registers at the ports see the latest arrival. ``make
check-clock-tree`` reads the arrivals at the 3,132 registers beside the ports on the final
layout that is handed over, in functional mode on sign-off's parasitics (run 029):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay at the port registers, range
     - mean
     - furthest from the mean
   * - slow
     - 2.200 to 2.524 ns
     - 2.338 ns
     - 0.186 ns
   * - typical
     - 1.408 to 1.622 ns
     - 1.510 ns
     - 0.113 ns
   * - fast
     - 0.948 to 1.120 ns
     - 1.035 ns
     - 0.087 ns

Budgets
=======

The port budgets are the specification's. A port's external delay is what the chip may use
outside the block, and the rest of the period is inside it:

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 34

   * - ports
     - mode
     - external delay
     - driver and load
   * - ``vin_*``
     - func
     - 3.5 ns on ``clk``
     - ``sg13g2_buf_4``
   * - ``vout_*``, ``vout_ready``
     - func
     - 3.1 ns on ``clk``
     - ``sg13g2_buf_4``, 10 fF
   * - ``reg_*``
     - func
     - 10.4 ns on ``mcu_clk``
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_*``
     - func
     - 3.9 ns (half the core period)
     - ``sg13g2_buf_4``, 10 fF
   * - every port
     - shift
     - 10 ns of 50 ns
     - ``sg13g2_buf_4``, 10 fF

Inside the block the lane boundary is registered on both sides, and the period is split
between the partition and the top:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - path
     - share of 7.81 ns
     - budget
   * - lane clock pin to a lane output pin
     - 25%
     - 1.95 ns, inside the lane
   * - lane input pin to its first register
     - 25%
     - 1.95 ns, inside the lane
   * - top register to a lane input, lane output to a top register
     - 75%
     - 5.63 ns after the 0.23 ns setup uncertainty, wires and logic of the top

Reset and scan
==============

``rst_n`` (core) and ``mcu_rst_n`` (MCU) are active low, asserted asynchronously and released
through a two-stage synchronizer in their own domain. Each must be held for at least eight
cycles of both clocks, 166.7 ns at the nominal clocks. Either may be asserted alone, in any
order with the other; the specification's section on a reset of one domain alone gives what
each clears.

Every register is a scan flop. In shift mode ``scan_mode`` and ``scan_en`` are 1 and both
clock ports carry the 50 ns shift clock. The reset synchronizers pass their reset pins
through while ``scan_mode`` is 1. There are 16 chains, and no chain mixes the two clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - scan ports
     - chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - two chains in each lane, lane ``k`` on bits ``2k`` and ``2k+1``
   * - ``scan_in[14:8]``, ``scan_out[14:8]``
     - the top's ``clk`` registers, seven chains by area from north to south
   * - ``scan_in[15]``, ``scan_out[15]``
     - the top's ``mcu_clk`` registers

The chains are stitched by location in the placement stage of each level, which lists every
chain's flops in order (``build/wrp_top/place/scan_chains.txt`` and the lane's), and
``make check-scan-shift`` shifts a pattern through each. On the layouts handed over (run 029)
each lane's two chains hold 1,024 flops each, and the top's own chains 575 to 735 flops on
``clk`` and 85 on ``mcu_clk``, 12,753 flops in all; that file lists every chain.

Registers
=========

The register map and the four-phase handshake of the register port are given in
doc/interface.rst (Register port, Register map, Performance counters). Software must load both
meshes before it sets CTRL.ENABLE, and again after every core reset.

Neighbours
==========

- The renderer cannot be stalled. ``vin_*`` carries no ready, and the block takes one pixel in
  any cycle in which ``vin_valid`` is 1. What it cannot store it drops and reports in STATUS.
- The panel timing controller may hold ``vout_ready`` low at any time. The block holds the
  pixel and its markers, and the lanes stop once the merge's buffers are full. With
  ``vout_ready`` held at 1 each output line takes at most 3387 cycles, except the first lines
  of a frame, which wait until the writer can put their rows into slots that the previous
  frame's last lines have released.
- The MCU holds ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable from ``reg_req`` rising
  until ``reg_ack`` rises.
- In functional use ``scan_en`` and ``scan_mode`` are tied to 0.

Not checked at this level
=========================

- DRC density and fill: the block is handed over without metal or active fill, and the
  kit's density rules were not part of its sign-off. Fill is added at the chip, where the
  densities are judged over the whole die.
- The misses listed in ``signoff/pending`` at the time of hand-off, each with its figure.
- Timing of the chip's paths to the ports beyond the external delays above.

The ECO database
================

The ECO stage (``make top-eco``, in ``build/wrp_top_eco``) is now a small edit of the frozen
routed database. ``flow/lib/eco_cone.py`` takes out every frozen cell between each bank's kept
request and winner nets and puts in the patched RTL's arbiter, synthesized with the frozen
top's own script, with the ten new registers (the four ports' aged flags and the six bits of
the heads' age order) on spare scan flops in the core ``clk`` chains. The change's cells are
placed only in the held rooms (a bank's arbiter in its bank's room, the rest in the nearest
room with space, each drawn to the drivers of the kept nets it reads), every frozen cell is
locked, a frozen driver of new load may be resized where it stands, the new cells are
repaired on estimated wires with the buffers that repair adds standing on their wires, the
rooms' Metal1 and Metal2 blockages are lifted, and only the touched nets are routed,
incrementally on the frozen wires; the change's nets that the router leaves in violation are
routed again whole, for up to four rounds. ``make eco-record`` lists the cells added,
removed and resized, the spares taken and the nets routed again, and fails on any moved frozen
cell or any change of the macros, lanes, pins and outline.

The late change's rule is the grant order of the specification's section "The late change":
a gather port's head is aged in every arbitration cycle that starts four or more edges after
its entry, an aged head word beats every head word that is not aged, and among aged heads the
oldest goes first, ties in lane order. At Q = 6 the cycle model gives 77.0% for the lowest
lane over the legal family and the line phase, with every wait within 8 cycles (run 012), so
requirement 6 is missed under this rule too. On the second freeze's RTL the patched workload
passes under the counters' new rule, with waits within 6 cycles, and its grants match the cycle
model request by request on ``worst`` and ``aged_worst`` (run 021). On the committed cases the
lowest lane is at 79% in the patched workload (run 029, on the RTL of commit d776c87) and at 79.4%
in the cycle model (run 018), both on ``aged_worst``.

On run 029's frozen top the stage builds an ECO database (DEF md5 ``b0c91a24``). Its record
(``runs/eco``) gives 372 cells out (352 arbiter cells, ten repair buffers that the frozen
layout had put on nets inside the arbiters and ten tie cells of the spares taken), 1,438
cells in (the change and its rebuilt logic, 331 repair cells, sixteen tie cells and two
antenna diodes), 58 frozen drivers resized where they stand, no frozen cell moved, six spare
gates and ten spare flops taken and 4,048 nets routed again. The 22 macros and lanes, the
166 pins and the outline are those of the frozen layout, the routed netlist is proved equal to
the patched RTL (``make equivalence-eco-final``), and the scan shift passes through its 16
chains (``make check-scan-shift-eco``). The database is not signed off. Sign-off reads setup
0.064 ns short at six endpoints, five on the arbitration loop into port 0's credit count and
two head clock gates and one on the writer's bus into bank 3, and the flat check reads the
loop at -0.065 ns on this database. Every electrical limit is met. The earlier acceptance
runs (runs 021, 024 to 028) and release 1.0's full-cone ECO database (run 017) missed as
their records give.

Hand-off views
==============

``make handoff`` copies the views of both databases into ``build/handoff/frozen`` and
``build/handoff/eco``, after ``make signoff`` has built both levels and the ECO and
extracted their parasitics. The lane's views are the same in both folders, since the ECO
leaves the partitions untouched, and the ECO folder also gets the ECO record
(``record/``). A missing file, such as a corner's parasitics, stops the copy. Nothing of
these folders is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - view
     - make target
     - file in each hand-off folder
   * - layout of the block, lanes and SRAMs merged
     - ``top-gds``, ``top-eco``
     - ``wrp_top.gds``
   * - layout of the lane
     - ``lane-gds``
     - ``wrp_lane.gds``
   * - abstract of the lane
     - ``lane-views``
     - ``wrp_lane.lef``
   * - timing views of the lane
     - ``lane-views``
     - ``wrp_lane_slow.lib``, ``wrp_lane_typ.lib``, ``wrp_lane_fast.lib``
   * - routed netlists
     - ``top-final``, ``top-eco``, ``lane-final``
     - ``wrp_top.v``, ``wrp_lane.v``
   * - parasitics at each corner
     - ``signoff``
     - ``wrp_top_slow.spef``, ``wrp_top_typ.spef``, ``wrp_top_fast.spef``, and the same for
       ``wrp_lane``
   * - constraints of each mode
     - none (``constraints/``)
     - ``wrp_top.func.sdc``, ``wrp_top.shift.sdc``, ``wrp_lane.func.sdc``,
       ``wrp_lane.shift.sdc``
   * - ECO record
     - ``eco-record``
     - ``record/`` in the ECO folder only

A corner's parasitics are the sign-off run's own extraction at that corner (the runs of
``signoff/wrp_top.toml``, ``signoff/wrp_top_eco.toml`` and ``signoff/wrp_lane.toml``).
