Run 026: the late change's ECO on the signed-off frozen top, seven tries
========================================================================

Run 024's ECO stage on the second freeze's signed-off top (layout of commit bb38002, DEF md5
``f402e083``) ended at -7.913 ns on estimated wires and 17,547 router violations, and run 025's
candidate with the change's rooms moved did not route itself. This run goes back to the
signed-off top, rebuilt by make from a clean build folder (DEF md5 ``f402e083`` again), and
mends the ECO stage (``flow/wrp_top/eco.tcl``) step by step, each try from the cause that the
one before it showed. The frozen layout, the RTL (commit 41c4fd5), the patch and the lane are
unchanged; each try is ``make top-eco`` at four layout threads in a build folder of its own,
seeded with a copy of the frozen build, so that only the ECO stage ran.

Tries
-----

1. **Repair may buffer the change's branches.** In run 024 a frozen net with new load kept
   its dont_touch when it was a kept net, so the kept next-stamp net stayed unbuffered (an
   ``a22oi_1`` at 0.268 pF and 3.4 ns of slew to spares 150 to 600 um away), and the buffers
   that repair did add were put back into the held rooms, away from the wires they were to
   cut. Now a frozen net with new load is open to repair (its name stays with its frozen
   driver), and a cell that repair adds stands on its wire in a free site among the locked
   frozen cells; the change's own cells stay in the held rooms.
2. **The rest of the change takes the nearest room of any kind.** Try 1 routed 59 nets 800 um
   over the SRAMs of banks 4 and 0, from the order and port 0 rooms beside the ports' registers
   to port 1's room at lane 0 (``held_port1``, at (244, 1886) um). The bank cells are now
   placed first, and the rest of the change takes the nearest room with space among all 21,
   the bank rooms beside the ports' channel too.
3. **A new reader of a kept net is drawn to its driver.** Try 2 still put cells in port 1's
   room: each new cell stood at the mean of every pin on its kept nets, and the stamp counter
   ``now`` and port 1's head stamps have loads up at lane 0. A new input on a kept net now
   counts only the net's frozen driver, where its branch starts, and a new driver of a kept
   net only the net's loads.
4. **Nets left in violation are routed again whole.** Try 3's incremental route went from
   1,010 to 239 and back to 508 violations over its three calls, most of them shorts and
   spacing between frozen nets whose wires the router had moved over banks 4 and 0. The nets
   that the router's report names then lose their whole wires and are routed again from their
   global routes, in up to three rounds while the count falls.
5. **Resizing keeps each frozen corner; routed-again frozen nets may be buffered.** Try 4 was
   the first to route clean, and it showed two faults. The 13 resized head-stamp flops that
   stand flipped grew towards their origin, which moved their corners by 0.48 um, and the
   stage stopped on them as moved frozen cells; each resized cell now keeps its frozen corner
   (the fit is judged there). And the writer's ``near_wr_rows[9]``, whose wire the router had
   taken round the change, came back at 0.664 pF on a ``sdfrbpq_1`` and missed by 2.2 ns with
   no repair allowed on it; a frozen net that the router routed again is now open to the
   routed repair, whose buffers stand on its wire. The antenna repair gets a third round.
6. **The rip-up rounds take up only the change's own nets, each call with a seed of its own.**
   Try 5's round took up frozen nets whose pins had not changed, and 12 of them could not get
   back into their crowded pins (below). A round now takes up only nets that the change routed
   again, and since the router rests on a call that gives up where the one before did, each
   round's call gets a seed of its own.
7. **A repair cell left open goes into a held room.** Try 6's one open was at a repair buffer
   that stood on its wire below port 1's room, where frozen wires leave no way into its pin
   (DR-28). After the rip-up rounds, a repair cell at an open pin moves into the nearest held
   room, which the frozen route kept clear of Metal1 and Metal2, and its nets are routed again.

Results
-------

Each try's figures from its stage log (``build/wrp_top_eco/eco/eco.log``); the timing is the
layout flow's own, at the slow corner with the constraints' uncertainty and derates, on
estimated wires after the repair and on the flow's extraction after routing.

======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
figure                  run 024     try 1       try 2       try 3       try 4       try 5       try 6
======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
frozen cells removed    358         358         358         358         358         358         358
cells added             1,107       1,107       1,107       1,097       1,097       1,097       1,097
spares taken            6           6           6           16          16          16          16
frozen drivers resized  57 of 277   57 of 277   58 of 277   62 of 287   62 of 287   66 of 287   66 of 287
placed change, wns      -12.838 ns  -12.838 ns  -12.899 ns  -11.354 ns  -11.354 ns  -11.355 ns  -11.355 ns
after repair, wns       -7.913 ns   -0.189 ns   -0.294 ns   -0.719 ns   -0.719 ns   +0.149 ns   +0.149 ns
repair cells on wires   0           335         353         426         426         374         374
incremental global      303% near   overflow    overflow    overflow    overflow    overflow    overflow
route                   (720, 893)  3,718       4,648       1,587       1,587       1,604       1,604
router violations,      17,547      4,661       stopped at  508         508         11          11
incremental route                               7,667
after the rip-up        --          --          --          --          1           17 opens    1 open
rounds
extraction              refused     refused     --          refused     -2.169 ns   refused     refused
                        (1,208      (564                    (172                    (17 opens)  (1 open)
                        shorts)     faults)                 faults)
last routes             --          --          --          --          -2.182 ns,  --          --
                                                                        hold
                                                                        +0.072, 0
                                                                        router and
                                                                        14 antenna
                                                                        violations
arbitration loop,       --          --          --          --          -1.059 ns   --          --
flow's extraction
======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Try 2 was stopped in its second detailed-route call, since its count had risen again to
16,120; its change stayed in for the tries after it. In try 4, 4,017 nets were routed again
(1,759 of them frozen nets whose wires the router moved to make way), and 430 repair cells
stood on their wires; the stage then stopped on 13 moved frozen cells (the resized flipped
head-stamp flops, mended in try 5). Its worst paths after extraction: the writer's
``near_wr_rows[9]`` into lane 3 (-2.182 ns, a frozen net routed again at 0.664 pF) and port 1's
``read_pointer[1]`` through the frozen occupancy logic into the aged-flag and order registers
on bank 8's, bank 4's and bank 0's spare flops (-2.064 to -1.954 ns, 565 to 602 um from their
kept nets' drivers); its loop (``flow/wrp_top/loop_paths.tcl`` on the route stage) from port
3's ``head_pending[1]`` into port 1's head clock gate at -1.059 ns.

Try 5 ran twice. Its first run left 11 violations after the incremental route, and its one
rip-up round, which then stopped because the count had not fallen, left 17 opens, so
extraction refused it. The rounds were then let go on while any violation is left (up to
four), and the second run, whose figures the table gives, came to the same 11 violations and
the same 17 opens after its first round, and with the same cells, pins and layers given up
on, its three further calls only counted. The router reports each open at a Metal1 pin with
more nets than tracks around it. Of the 17 pins, 12 are on locked frozen cells (six of them
in port 1's frozen logic below lane 0, around (155 to 275, 1835 to 1855) um), one on the spare
flop that took an order register and one on bank 4's SRAM, on nets that the rip-up round had
taken up because the report named them; once their wires were gone, the change's wires held
the tracks into their pins. The other three are repair cells. So routing a frozen net again whole, which closed try 4, can
also leave it with no way back into a crowded pin; try 4's route closed round such places and
try 5's, with the flipped flops 0.48 um further right, did not.

Try 6 came to the same 11 violations after the incremental route, and its rounds, taking up
only the change's nets, went to 12, 2, 1 and 1. The one left is an open at a Metal1 pin of a
``sg13g2_buf_2`` that the routed-wire repair had put on its wire just below port 1's held room,
at (311.11, 1884.64) um, with more nets than tracks around it: a cell outside the held rooms,
where frozen Metal1 and Metal2 wires cross, which is the fault that DR-28 describes. So
extraction refused it, and it has no timing after routing.

Try 7 came to the same single open after the rip-up rounds; the buffer then moved into port
1's room and its two nets were routed again, which cleared the open, but the call left one
short on TopMetal1 between two frozen nets over the top edge of bank 0's SRAM, at (89.38,
1801.82) um, so extraction refused it again (two faults).

Verdict
-------

No try gives an ECO database: try 4 routed clean, but missed setup by 2.182 ns and the loop by
1.059 ns after extraction and moved 13 frozen cells; try 5, which mends the move, left 17
opens, try 6 one open at a repair cell outside the held rooms, and try 7, which moves that
cell into a held room, one short between frozen nets. The ECO stage now comes within one
router violation of a routed ECO on the signed-off top where run 024's left 17,547,
and repair on estimated wires meets setup (+0.149 ns in tries 5 and 6), but on try 4's routes
the change's branches to the spare flops that the frozen layout holds 565 to 602 um from their
nets, and the frozen nets that the router moved round them, still missed by about 2 ns. So the
second freeze stays unaccepted and no ECO database of it exists: with runs 021, 024 and 025 and
this run's seven tries, the ECO acceptance has had more than three attempts, each from the cause
that the one before showed. What is left lies in the frozen layout, whose spare flops and port
1's room stand far from the change's nets (run 024's finding), and which holds no free sites
clear of frozen wires along the change's long branches for the buffers that repair adds.

The project's tests
-------------------

``make test`` (``.ci/run`` with an empty HOME) on a clean clone of commit ad12b32 and an empty
build folder: 18 steps passed, and the two listed misses (``sim-probe`` and
``sim-probe-hostile``, rows of ``signoff/pending``) failed as listed, in 2,264 s; its layouts
rebuilt the frozen top's DEF md5 ``f402e083``.

Not run
-------

The ECO database's sign-off and checks (there is no ECO database), ``make signoff`` from a
clean checkout, ``make handoff`` and the release run. The stage's logs of each try were read
in their build folders and are not kept in the repository.
