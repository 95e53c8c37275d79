Run 001: first synthesis and the choice of R
=============================================

The first synthesis of both levels at full size, from the RTL at commit ``b81422f``. It measures
the cell area of the lane and the top for R=2 (the package's value) and for R=1, and sizes the
outline from it as the specification's section on area does, so that R can be set.

What was run
------------

Both levels were synthesized at the slow corner (1.08 V, 125 C) against their functional
constraints, with ``make synth`` (tools/README.rst names the tools). Every RTL register keeps its
name. The lanes are black boxes at the top. For R=1 the RTL was copied to
``build/wrp_top/synth/rows1/rtl`` with ``ROWS = 1`` in the package, and both levels were
synthesized from that copy with the same scripts. The R=2 top read the lane's slow timing view
from the routed lane; a second R=2 top without it came within 0.2% in cells and area.

Cell counts exclude the SRAMs and the lanes. Logic cells are those without buffers and tie
cells, as the size check counts them.

========================  ==========  ==========  ==========  ==========
Figure                    lane, R=2   top, R=2    lane, R=1   top, R=1
========================  ==========  ==========  ==========  ==========
all cells                 19,295      35,650      13,183      18,584
logic cells               18,510      28,913      12,506      16,578
registers                 2,454       4,856       1,857       3,500
buffers                   783         6,735       675         2,004
cell area (um2)           276,780     540,241     195,935     314,559
slack by estimate (ns)    +0.04       +0.02       +0.08       +0.00
plan's estimate           26,000      27,000      17,300      
========================  ==========  ==========  ==========  ==========

The slack is synthesis's estimate of the layout (wires, clock tree, port buffers). With ideal
clocks and no buffering of wide nets the worst paths read -0.74 ns (lane) and -2.44 ns (top) at
R=2, and -0.73 ns and -1.41 ns at R=1, which layout repair has to take up.

The lane comes out well below the plan's estimate (19,300 cells against 26,000 at R=2), the top
above it (35,700 against 27,000, of which 6,700 are buffers on the wide request and return nets).
Both stay far under the size limits of 52,000 and 54,000 logic cells.

Outline
-------

The lane holds its cells and the mesh SRAM (784.48 x 191.34 um) at 66% in a 2:1 die, with the
layout flow's margins of 4.8 um and 7.56 um. The top is four columns of 685.49 um banks with three
column gaps, and five macro rows of 219.77 um, two lane rows and four channels of 52.92 um (U, M1,
M2, L). The gaps are sized from the wires that cross each macro row, as the top floorplan counts
them: twice the lane ports of a row, the other row's requests, four banks' read data and the
writer's bus, at 70% use of the TopMetal1 tracks over the banks (797) and 2.79 tracks per um of
gap. At R=2 that is 1,178 wires a band, at R=1 820.

The first figure takes the synthesized cell area, as the specification's section on area does.
The second counts the cells as the lane floorplan does: every flop at its scan flop's area and one
tie cell for each tied pin. For R=2 the second figure gives exactly the die of the routed lane
(1224.96 x 612.36 um).

=====================================  ===================  ===================
Figure                                 R=2                  R=1
=====================================  ===================  ===================
lane die, synthesized area (um)        1156.80 x 578.34     1043.52 x 521.64
lane die, scan flops and ties (um)     1224.96 x 612.36     1096.32 x 548.10
column gap (um)                        106.08               45.12
top die, synthesized area (um)         3071.52 x 2498.58    2888.64 x 2385.18
top area, synthesized area (mm2)       **7.674**            **6.890**
top die, scan flops and ties (um)      3071.52 x 2566.62    2888.64 x 2438.10
top area, scan flops and ties (mm2)    7.883                7.043
aspect ratio                           1.20 to 1.23         1.18 to 1.21
top cells in the free area             24% to 31%           16% to 21%
=====================================  ===================  ===================

R=2 does not fit 7.0 mm2 by either count: the wider lanes add 0.11 mm of height and the doubled
return bus widens each column gap by 61 um. R=1 fits at 6.89 mm2 by the specification's method,
near 1.2:1. Counted with scan flops and one tie cell per tied pin, as the layout flow sizes the
lane, R=1 comes to 7.04 mm2, 0.6% over. The 0.04 mm2 must come out of the four channel heights,
which are still estimates waiting for the first global route, or from the lane's tie cells (1,632
tied pins, 0.012 mm2 a lane). The top's own cells fill only a fifth of the area left between the
macros and lanes, so the top logic does not set the outline.

By the rule of the specification's section on area, R is set to 1 (commit ``b401f3b``).

Notes
-----

- The lane's horizontal and vertical filters read their 10-entry queues at an index that can pass
  the end (``wrp_lane_horizontal.sv`` lines 124 to 130, ``wrp_lane_vertical.sv`` lines 239 and
  240). Simulation gives x there and synthesis any value, so the equivalence reference carries
  unknowns. A power-of-two depth or a guarded index removes them.
- The reset synchronizer's scan bypass is built of gates in front of the clear pins, with no
  glitch-free mux cell. ``scan_mode`` is static in use, so it only matters if it switches while a
  reset is released.

Equivalence
-----------

Each netlist was proved against the RTL with the level's equivalence job (``make
equivalence-lane``, ``make equivalence-top``): ``scan_en`` held at 0, the scan outputs taken off
both sides, and the lanes compared at their pins at the top.

The first jobs, which held every unknown of the RTL to the netlist's value, ended without an answer
after 34 minutes on the R=2 lane: the differing points sat behind the filter queues' reads past the
end, where the RTL gives x and synthesis chose a value. Naming the reset did not help. With those
x values taken as free (as the RTL means them) the R=2 lane was proved equal. A copy of that
netlist with one XNOR gate turned into an XOR was reported unequal, so the job does compare.

=========================  ===========  ===========
Netlist                    R=2          R=1
=========================  ===========  ===========
lane                       equivalent   equivalent
top                        not run      equivalent
=========================  ===========  ===========

The R=1 proofs were run on the netlists after the package took R=1, from commit ``a5f83b1``, which
also holds a small change to the lane's mesh store (13,113 lane cells, 18,580 top cells, both within
0.5% of the table above). The R=2 top was not proved with the final job.

Not run
-------

No layout of R=1 was made in this run, and no timing beyond synthesis's estimate.
