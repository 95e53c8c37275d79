Run 007: the gather window, laid out and measured
=================================================

Run 006 left requirement 6 missed: on the worst legal mesh the near lanes sustain 51% of one
pixel per 4 cycles under far-first, because a near head loses its bank to a far head at another
address and nothing behind it may use the banks left free. We added a gather window (each port
offers its head and the head's immediate successor, with four return places a lane at the top to
restore the return order, Q = 6, credits sent by the top) and the rate counters, and laid the top
out three times. The lane was rebuilt with its new ``ln_hold`` output and credit count (15,040
cells, 67.1%, setup +0.470 ns, hold +0.092 ns, no router violation) and kept its outline of
1096.32 x 548.10 um, since its floorplan now rounds the row count down.

The RTL passed every testbench run, and the gather probe measured 90% for the near lanes on the
worst legal mesh (model 90.1%) and 88% on the per-plane mesh (model 88.8%). The cycle model's
family search then showed that the window does not meet the requirement over the legal family
(68.3% under far-first, 83.7% under the aged rule; see the specification, Attempts to meet
requirement 6), so the window was not kept, whatever the layout.

Layouts
-------

The figures come from the flow's stage summaries and router logs of each run. The logs were
overwritten by the next run and are not kept.

================================  ===========  =============  ==============  ===========================
layout                            placed cells  gcell edges    setup at        detailed route
                                  (um2)        short, GR      global route
================================  ===========  =============  ==============  ===========================
run 006, head-only (F8)            436,000            2,577   +0.022 ns       38,155 / 12,884 / 8,690
                                                                              violations after passes
                                                                              1 to 3, 0 at the end
window on all four ports           845,000           68,504   -1.797 ns       not started (setup limit)
window on the near ports only      not kept            1,032   -0.062 ns       117,052 / 109,474 / 83,743,
                                                                              stopped
near window, bank numbers decoded  677,000            1,261   -2.198 ns       not started (setup limit)
at the banks
================================  ===========  =============  ==============  ===========================

The all-port window doubled the top's cells (the synthesized top went from 316,000 to 622,000
um2: four return places of three words for each lane, a second request in each window, 24
candidates a bank with their address multiplexer and the 276-pair merge, and the counters). The
column gaps overflowed, since every bank must see every window request. Giving the window to the
near ports alone cut the top to 502,000 um2, and global routing passed with fewer short gcell
edges than run 006, but the detailed router met far more violations, most on TopMetal1 and Metal5
over the south lanes and over bank row 4, where the top's detours ran through the gaps that the
lane abstract leaves on Metal2 to Metal5. Blocking Metal2 to Metal5 over the lanes, apart from
their pin band, left 17,214 gcell edges short at global route, so the design needed that room.
Decoding the bank numbers at each bank (one 4-bit code a word instead of a select line per bank)
saved wires but put the decoder into the one-cycle arbitration loop, and the global route missed
by 2.2 ns.

Decision
--------

The frozen design keeps head-only far-first arbitration with Q = 4 and one-hot bank selects, as in
run 006, together with the credits sent by the top, ``ln_hold``, the entry stamps and the rate
counters. Requirement 6 stays missed, and the three attempts with their figures are in the
specification. The first layout of that design after the change (head-only, bank numbers
decoded at the banks) routed with 9,504 violations left, most on TopMetal1 and Metal5 at the
middle of channel M2, which is why the one-hot selects of run 006 came back.
