=========================
Arboga-WRP design review
=========================

The plan was reviewed against the customer's requirements before design work
began, again on the cases from DR-11 on, again when the gather window was
tried (DR-16 to DR-18), and again before the late change (DR-19 to DR-23), and again before the second freeze (DR-24 to DR-28). Each row gives the case that failed, its severity, the
fix now in the specification, and the test or run that must show it. A cover
marked planned does not exist yet, and the row stays open until it exists and
passes. Testbench runs are named by their
plusargs, and every run named here passes at R=1 unless the row says
otherwise. The gather probe is tests/wrp_probe_tb.sv, which runs the workload
and measures every lane at its pins.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one gather entry per lane, a request enters at edge 1, its credit
       is back at edge 3 and the next request enters at edge 5, so a lane
       gets one request per four cycles (25% of the R=1 rate at R=1). The
       credit also ignored the lane's return buffer.
     - high
     - A queue of Q >= 4 requests per lane with Q credits, head-only
       arbitration, and a lane issues only with a credit and a free return
       place.
     - cycle model tables in the specification; ``+test=workload``, whose
       rate counters give every lane's rate, and ``+test=backpressure``; the
       lane rate itself is covered under DR-15
   * - DR-2
     - Unclamped taps: line 598 asks for row 600, which is never written, so
       the lane waits for ever. Column 1599 reads word 800, which is another
       slot's word.
     - high
     - Clamp rows to 0 to 599 and columns to 0 to 1599 before requesting,
       start word at most 797, and request each distinct row once.
     - ``+test=edges`` (top, left and right edges) and ``+test=frames_full``
       (a whole frame reaching all four edges, outside the sign-off list,
       20 s), every pixel checked
   * - DR-3
     - The near lanes start frame f+1's line 0 while the writer still shows
       row 599 of frame f, pass the row test at once and read frame f's rows.
     - high
     - The writer publishes a frame toggle with its row count, each line
       carries its frame's toggle, and an output frame starts only after its
       ``vin_sof``.
     - ``+test=frames`` and ``+test=frames_full``
   * - DR-4
     - At R=2 two lane rows and five macro rows stack to an outline of about
       7.3 mm2, over the 7.0 mm2 ceiling.
     - high
     - R=2 only if its measured outline fits 7.0 mm2, otherwise R=1 (about
       6.8 mm2 at 1.2:1). Three floorplan attempts before an area miss is
       listed.
     - first synthesis record, runs/001-first-synthesis.rst (run, R=1 at
       6.89 mm2); the placed outline's area (planned)
   * - DR-5
     - Only TopMetal1 runs north-south over the macro rows, about 600 usable
       tracks, against 770 or more crossing wires per band.
     - high
     - Count the crossing wires per band, size three column gaps for the
       excess on Metal2 and Metal4, and include them in the outline width.
     - crossing count of the top floorplan and its column gaps (run 001);
       the global route congestion map of the top (planned)
   * - DR-6
     - Under the late change, aged requests ordered by lane let a stream of
       aged far requests hold a near request past 8 cycles, and requests
       behind the head were not counted as waiting.
     - medium
     - The wait counts from queue entry to the last grant, aged requests beat
       all others, oldest first, ties in lane order.
     - cycle model's longest wait under the later rule: 6 cycles at R=1 over
       the legal family; the patched ``+test=gather``, whose layout D fails
       an arbiter that takes aged heads in lane order; ``+test=workload`` with
       the gather probe's ``+max_gather_wait=8`` on the ECO database (planned)
   * - DR-7
     - ``rst_n`` alone during an access left the MCU side with a stale
       acknowledge, and ``mcu_rst_n`` alone let the core write with changing
       address and data.
     - medium
     - The core takes address and data when it first sees the request, and
       each reset clears the other domain's handshake through a synchronizer.
       After ``rst_n`` falls, only an access that the core had completed can
       still be acknowledged, within the first two ``mcu_clk`` edges.
     - ``+test=core_reset``, ``+test=mcu_reset``, ``+test=reset_min``
   * - DR-8
     - A line of more than 1600 pixels writes into the next slot, and a frame
       of more than 600 rows wraps the row count.
     - medium
     - Write at most 800 words a line and 600 rows a frame, pad a short line,
       drop the excess, and set sticky status bits. The overrun rules count
       every row begun, so rows written after a short row that never
       completes are flagged where they rewrite a slot that a line reads.
       A lane checks them when a request's words return, on the counts of
       the cycle in which the banks read it.
     - ``+test=writer_limits``, ``make sim-frames-seq`` (two short rows, the
       second cutting the first's padding, then full rows; row ``r + 10``
       or the next frame's row 0 written while a line's last request reads
       the slot, ``ring_boundary`` and ``sof_boundary``)
   * - DR-9
     - With unsigned coordinates a node left of or above the source cannot be
       stored, so an output near the edge lands 8 source pixels off.
     - medium
     - Store coordinates with an offset of 256.0, remove it after
       interpolation, then clamp.
     - ``+test=edges`` with nodes at -256.0 and 1791.97
   * - DR-10
     - The 79 register port pins do not fit the 40 um channel between the far
       lanes (about 41 slots).
     - medium
     - Place them on the north edge in the margin beside the lane row, on
       Metal2 and Metal4.
     - floorplan target script (planned)
   * - DR-11
     - A ``vin_sof`` arrives before the last lines of a frame are gathered.
       The old lines would wait for rows of a frame that has ended.
     - high
     - Once a ``vin_sof`` has come after a line's frame, the top drives the
       lane pair's ``ln_wr_frame`` to differ from the line's tag, counting up
       to two ``vin_sof`` so that a toggle that flips back still ends the
       frame. All rows then count as available, and rows overwritten or never
       written, a row that the ``vin_sof`` cut included, are read and
       flagged as OVERRUN. The next frame starts on a noted ``vin_sof``, not
       on a change of the toggle.
     - ``+test=frames`` (short frames, delayed second ``vin_sof``),
       ``+test=writer_limits`` (overrun), ``make sim-frames-seq`` (two
       ``vin_sof`` in one output frame, a row cut by ``vin_sof``, a
       ``vin_sof`` while a cut frame drains)
   * - DR-12
     - ``reg_req`` is still high when a core reset ends, after the core may
       already have done the access.
     - low
     - The request is new. It is executed in full and acknowledged, and a
       repeated write is harmless for every register and node.
     - ``+test=core_reset``
   * - DR-13
     - ``mcu_rst_n`` alone while the core is writing a mesh node to both lanes
       of a plane.
     - medium
     - The reset reaches the core as a synchronized synchronous clear. The
       access that the core has taken finishes in both lanes, and only its
       acknowledge is dropped.
     - ``+test=mcu_reset``, ``+test=reset_min``
   * - DR-14
     - An asynchronous core reset cuts a mesh SRAM access short and may leave
       the mesh corrupted, while the output resumes with it.
     - medium
     - ``rst_n`` clears CTRL.ENABLE, and both meshes must be reloaded before
       ENABLE is set again.
     - ``+test=core_reset``, ``+test=regs``
   * - DR-15
     - The legal rule was read per plane, so the worst mesh of the first
       family search spans seven rows across both planes and is not legal. On
       the whole output line, the worst legal mesh (reference case ``worst``)
       leaves the near lanes 51.6% of one pixel per 4 cycles at R=1 under
       far-first, against 85%, because a near head loses its bank to a far
       head at another address and nothing behind it may use the free banks.
     - high
     - None in the frozen design, which misses requirement 6. A gather window
       of two requests a port gives 90.1% on this mesh but 68.3% over the
       legal family and does not fit the outline; ranking all heads before
       all successors gives 72.9%; letting the two lanes of a port take turns
       depends on the phase of the turn (95.2% or 51.6%). The specification
       gives each attempt with its figures.
     - cycle model's legal family search; ``+test=workload``, which reads the
       lowest lane rate from the rate counters (50%), judged by the sign-off
       goal (listed miss); the gather probe (``make sim-probe``), which fails
       at 51% (listed miss); run 007
   * - DR-16
     - If an entry stayed in its queue until its words had been returned in
       order, its credit would reach the lane a cycle or two later, so Q
       credits would give Q requests per six or seven cycles: 67% at Q = 4.
     - high
     - The entry and its credit are freed at the last grant, as in the first
       pass, and no return waits for order at the top. The top sends the lane
       its Q credits after reset, so Q is set at the top.
     - cycle model's unblocked rate on the identity mesh (98.5% at Q = 4),
       with the RTL's credit loop; the testbench's unblocked-lane case (see
       tb/README.rst)
   * - DR-17
     - A gather window adds request wires across both double macro rows:
       every bank must see each lane's second request, about 42 more wires a
       lane, which would widen the column gaps beyond the area left under
       7.0 mm2.
     - high
     - The window is not built (see DR-15). Laid out on all four ports it
       overflowed the column gaps, and on the near ports alone it did not
       route within the outline (run 007). The crossing count and the gaps
       stay those of the first pass.
     - the floorplan's crossing count; the placed outline against the locked
       ``die_area_um2`` goal; run 007
   * - DR-18
     - At the renderer's real line rate a far lane computes its 600 pixels in
       2,400 cycles and waits for the writer's next row for the rest of a
       3,387-cycle line. A counter of every cycle with a line in progress and
       room for the result would read 2,400 / 2,987 = 80% with no contention
       at all.
     - medium
     - The lane reports ``ln_hold`` while its staged request waits for the
       writer's rows or frame, and the rate counters leave those cycles out,
       as the cycle model does (all rows available).
     - the testbench case with the source at the panel's line rate and no
       contention, whose counters must read 98% or better (see
       tb/README.rst); the probe's agreement with the counters on the
       workload
   * - DR-19
     - The aged rule's lane rate depends on the phase at which each plane's
       lines start. On one family mesh at Q = 4 the model gave 66.3% with its
       10-cycle line start and 84.5% with a 23-cycle start, and the RTL 87%,
       so a search at one phase could choose Q too small.
     - high
     - The model's line sequencing is the RTL's (lines of 2863 cycles in
       both), the family is searched over start delays of 10 to 80 cycles,
       and Q is chosen on the lowest rate and the longest wait over both.
       The model and the RTL are compared request by request.
     - run 012's tables (Q = 6, oldest first, 77.0% and 8 cycles);
       ``model/compare_trace.py`` on the frozen RTL's grant trace (every
       request of lines 2 to 9 of the worst legal mesh waits as in the
       model); the late change's workload on ``aged_worst`` (``make
       eco-sim-workload``, 79% for the lowest lane, which fails on the rate
       counters' reading of far lane 0, see the README)
   * - DR-20
     - A flag taken from the request behind the head marks a head loaded
       straight from the lane as aged in its first cycle, because the slot it
       passed through still holds an old stamp. Far heads would then win
       almost always.
     - medium
     - The flag is registered from the stamp of the request that will be the
       head: its own if it stays, the oldest entry's if it loads from the
       queue, and not aged if it loads straight from the lane.
     - the late change's gather run (layout C, a head from an empty queue
       that must lose to an aged head); the port's assertions
       ``head_aged_by_stamp`` and ``lane_head_not_aged``; the grant trace
       bench's check of every grant and the request-by-request comparison
       with the model on ``worst`` and ``aged_worst`` (``make eco-compare``)
   * - DR-21
     - Run 011's five worst setup paths all end on port 2's head advance
       (+0.009 ns). The flag's select adds a mux and wire to that net, before
       any grant level, and a deeper queue widens the read mux beside it.
     - high
     - The re-freeze is accepted only when a placed trial of the frozen top
       with the late change's logic in it (flag select and grant level) meets
       setup on the loop at the slow corner.
     - the placed trial's loop paths (run 013: +0.307 ns after the clock
       tree); the ECO database's sign-off timing (run 017: setup
       -0.460 ns at the slow corner, port 1's flag to port 3's head clock
       gate, a listed miss after three attempts; see the README)
   * - DR-22
     - Keeping the arbiter as a module for a swap broke the frozen top's
       routing (run 009), and the module does not hold the flag logic, which
       sits in the flattened gather port.
     - high
     - The frozen netlist stays flat. The ECO replaces the logic cone that
       the change touches, found by register and pin names, and its netlist
       is proved equal to the patched RTL.
     - ``make check-eco-names`` on the frozen netlist (and its planted
       fault); the ECO netlist's equivalence run (``make
       equivalence-eco-final``, equivalent on run 017's routed ECO
       netlist); the ECO record's cell lists in ``runs/eco`` (``make
       eco-record``, run 017; ``check-eco-record`` and its planted fault)
   * - DR-23
     - Spare flip-flops added after scan stitching are in no chain, so the
       late change's flag flip-flops would break full scan.
     - medium
     - The spares beside each arbiter and port are scan flip-flops stitched
       into the top's ``clk`` chains, and the flags are mapped onto them.
     - the chain target, which requires every spare flop in a ``clk`` chain
       (``check-targets-spares-bad`` shows it failing); the scan shift
       simulation through all 16 chains of the ECO's routed netlist, with
       the ten new registers on spare scan flops (``make
       check-scan-shift-eco``, run 017: 11,896 flops, every bit intact)
   * - DR-24
     - The order between aged heads of lanes 0 and 2 is registered a cycle
       ahead from both ports' head advance. Port 0's advance ends in channel
       U and port 2's in channel L, 1,099 um and two channels apart, so one
       of them crosses at least 0.55 mm plus a deeper select in the loop
       (about 0.3 ns at the slow corner), where 0.25 ns were held for one gate
       level.
     - high
     - The order registers may stand once per channel beside the banks that
       read them, built from the banks' grants and the heads' registered
       pending words. Whatever the choice, it is part of the late change's
       logic in the acceptance run.
     - the ECO stage on a candidate frozen database (run 021): the order
       registers on spares 220 to 414 um from their drivers missed by up to
       1.845 ns and the loop by 1.273 ns after extraction, so this fault is
       shown and not yet mended; the run puts the cause in the frozen
       placement (each port's head registers spread over the die), not in
       the channels; the second acceptance run (run 024, on the signed-off
       frozen top) placed the order registers 293 to 602 um from their
       drivers and read -7.913 ns on estimated wires after repair, so the
       fault stands; planned: the ECO database's sign-off timing
   * - DR-25
     - With texel reuse, Q = 6 gives 83.8% with waits of 7 and Q = 7 gives
       84.9% with waits of 8 in a trial, so no depth reaches 85% within the
       wait limit of 8 and the rule for Q has no answer.
     - medium
     - If no depth reaches 85% with every wait at most 8, Q is the depth with
       the highest lowest rate among those within the limit, and requirement
       6 is listed with that figure. The model keeps the lane's ten return
       places.
     - the queue-depth search of run 018 with reuse (Q = 7 by this rule,
       84.9% and waits of 8 over line starts of 10, 23 and 50 cycles); reuse
       was not kept (runs 020 and 022), so the frozen design keeps run 012's
       Q = 6 (77.0%, waits within 8), which the same rule gives without reuse
   * - DR-26
     - With reuse, ``worst`` gives 92.9% under far-first, while the family's
       worst member gives about 73%. A workload on ``worst`` would read
       requirement 6 as met.
     - medium
     - ``worst`` and ``aged_worst`` are found again by the family search with
       reuse at the RTL's line start, the workloads run them, and the earlier
       meshes stay as cases of their own.
     - not needed in the frozen design: reuse was not kept (runs 020 and
       022), and without it release 1.0's ``worst`` and ``aged_worst`` are
       still the worst meshes (run 012), which the frozen and the patched
       workloads run; the reuse search's worst meshes are in run 018
   * - DR-27
     - The ECO gives new loads to the request nets, new drivers to the winner
       nets and new nets for flags and order, all routed around frozen wires.
       A frozen loop at +0.26 ns and a placed trial at +0.03 ns both pass,
       and a 0.1 ns detour at a crowded bank interface leaves the ECO at
       -0.07 ns with no frozen cell free to move. Repair after routing leaves
       its buffers unrouted.
     - high
     - The freeze is accepted only when the ECO stage itself, on the
       candidate frozen database under all its restrictions, meets the loop
       after extraction and routes with no DRC or LVS error. New cells are
       repaired on estimated wires before routing, and every cell a repair
       adds is placed and routed.
     - the acceptance run of run 021, which fails: 0 router violations after
       the incremental route of 1,886 touched nets, but setup -4.339 ns at the
       new flags and -1.273 ns on the loop after extraction; and run 024's,
       on the signed-off frozen top with the frozen drivers of new load
       resized where they stand, which fails earlier: -7.913 ns on
       estimated wires after repair and 17,547 router violations left by the
       incremental route over the bank SRAMs, so it was not extracted; and
       run 025's candidate, with the port and order rooms and spares at the
       drivers of the change's nets, which did not route itself (11,718
       violations), so the ECO was not run on it; and run 026's seven tries on
       the signed-off top, with the change's branches buffered on their wires,
       its cells drawn to its nets' drivers and nets in violation routed again
       whole, of which the fourth routed clean but missed setup by 2.182 ns and
       the loop by 1.059 ns after extraction and the last three left 17
       opens, one open and one short; and run 027's six runs on the frozen
       top of the mended frame sequencing, the last of which routes with no
       router or antenna violation and no frozen cell moved, and signs off
       with setup 0.114 ns short at two spare-flop flags, one frozen output
       at 303.8 fF against 300 fF, and the loop at +0.070 ns in the flat
       check. The second freeze is not accepted
   * - DR-28
     - The frozen router runs Metal1 and Metal2 over empty and filler sites,
       most of all in channels U and L. A new gate placed there shorts a
       frozen Metal1 wire or finds every Metal2 track over its pins taken,
       and neither may move.
     - medium
     - Routing blockages on Metal1 and Metal2 over the held room in the
       frozen flow, sized from the trial's cell count.
     - the held rooms of the frozen flow (run 020: 21 rooms, each a hard
       placement blockage with Metal1 and Metal2 routing blockages, listed in
       ``held_rooms.txt``), held to their targets by ``make check-targets``;
       the buffers that the ECO's repair adds stand outside the rooms, on their
       wires (run 026); the fifth try there left 17 opens at Metal1 pins with
       more nets than tracks, 12 of them on frozen cells whose nets were routed
       again whole and three on repair cells, and the sixth one open at a
       repair buffer beside port 1's room, which the seventh moved into
       the room, clearing the open; the ECO database of run 027 passes the
       router's check, DRC and LVS
