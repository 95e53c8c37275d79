Run 025: a third candidate for the ECO acceptance, with the change's rooms at its nets
======================================================================================

The second acceptance run (run 024) found the late change's ECO held far from the nets that it
reads: the gather ports' held rooms and spare flops stood at the ports' head clock gates, 150
to 650 um from the drivers of the ports' kept head, stamp, load, leave, valid and occupancy
nets, and the order registers took bank spares 293 to 602 um away, since the order room held
no flops. On run 024's layout those drivers lie close together for all four ports: their
medians are within 150 um of each other around (240, 1260) um, while the rooms of ports 1, 2
and 3 stood at (244, 1886), (196, 563) and (256, 578) um.

This run builds a third frozen candidate with that mended, on branch ``accept3`` (commit
33cc0f1, from main at 59b45cf), in a build folder of its own, by make at four layout threads
from the placement stage:

- each port's spare cells and held room stand at the median place of the drivers of its kept
  nets, found after global placement;
- the order logic gets spare cells of its own, eight scan flops among them, and its room, at
  the median of all four ports' drivers;
- the route stage's bound on setup after the repairs on global routes goes from -1.2 ns to
  -1.5 ns (run 024's layout closed from -1.119 ns).

================================  ==========================================================
step                              result
================================  ==========================================================
placement                         32,063 cells; the ports' drivers' medians at (250, 1269),
                                  (249, 1352), (213, 1219) and (254, 1213) um, the order
                                  logic's at (243, 1253) um; every port room and the order
                                  room within 40 um of its median (held_rooms.txt)
clock tree                        33,312 cells, setup +0.266 ns, hold +0.100 ns
global routes                     -1.621 ns (TNS -20.75 ns) after the first repair, -1.203 ns
                                  (TNS -3.47 ns) after the second; 27% of the die over its
                                  capacity, up to 184% near (1930, 662) um
detailed route                    59,749 violations after the first pass, 11,718 after four
                                  rounds, where the router stopped: the count fell too
                                  slowly, most of the violations over bank 9's SRAM
extraction                        refused: 1,818 shorts
================================  ==========================================================

The first attempt of this run stopped at global routing, since -1.203 ns is under the old
bound of -1.2 ns; the bound was then lowered and the route stage run again.

The candidate does not route, so the ECO stage was not run on it and there is no acceptance
figure. The crowding is not at the moved rooms (west of x = 410 um) but over the bank SRAMs,
where run 024's own layout routed and the same flow with an SRAM clock lead of 0.3 ns did not
(run 024): at 26 to 27% of the die over capacity after global routing, the detailed router
closes on some placements of this floorplan and not on others.

So the ECO acceptance stands at three tries: run 021 (setup -4.339 ns and the loop -1.273 ns
after extraction, on run 020's candidate), run 024 (-7.913 ns on estimated wires and 17,547
router violations left, on the signed-off top) and this run (the candidate with the rooms at the
change's nets does not route). The second freeze's signed-off top remains run 024's; branch
``accept3`` is not merged.

Not run: the ECO stage on this candidate, its sign-off, and any check of it.
