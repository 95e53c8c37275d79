Run 022: texel reuse at the gather ports, laid out
===================================================

The second freeze's plan adds texel reuse to each gather port: the tags and data of the lane's
last four requests, with a word that matches at entry held and returned from the history
instead of a bank read. The RTL of commit 1d1ea73 passed the locked testbench (the workload at
93% for the lowest lane on release 1.0's ``worst`` mesh, waits of 5, against 50% without
reuse), its coverage and mutants, and the reuse bench of run 019. We then laid the top out four
ways on release 1.0's floorplan and outline. None routed, so the second freeze goes ahead
without reuse (commit 41c4fd5), as the plan allows.

Cost
----

Synthesis gave 33,424 cells and 607,334 um2 of standard cells, against 21,527 cells and
378,399 um2 for release 1.0. That is 0.229 mm2 more, at the top of the plan's estimate: 2,764
more flip-flops (the history's 1,536 data and 672 tag flip-flops, the held marks and sources in
the queue entries) and about 10,500 more logic cells (36 compares of 13 bits a port and a
12-to-1 select of 96 bits a lane). Each lane's ``gr_data`` pins lie in a window of 230 um on
its pin edge, in channel U (52.9 um high) or L (60.5 um), where release 1.0's return and
request wires already take most tracks.

Layouts
-------

Each layout ran the frozen flow of release 1.0 on the reuse netlist, with the change named,
at four threads. The figures are from the stage summaries and the global and detailed routers'
logs, which were not kept.

============================  ===============  ==================  ==================  ====================
layout                        GR at placement  GR at route stage   setup, clock stage  detailed route
                              (tracks > 115%,  (overflow, tracks)                      (violations)
                              edges short)
============================  ===============  ==================  ==================  ====================
release 1.0 (reference)       5,935 / 2        8,817               +0.341 ns           50,820 first pass,
                                                                                       0 at the end
A: flow as it is (density     45,105 / 18,363  75,649              +0.164 ns           135,000 to 174,000
0.6)                                                                                   at passes 6 to 10,
                                                                                       stopped
B: placement density 0.75     32,695 / 3,360   52,647              +0.337 ns           179,324 first pass,
                                                                                       stopped
C: density 0.7, each lane's   33,192 / 5,124   not run             not run             not run
history in the margin beside
its lane row (300 um deep)
D: held rooms and kept nets   not read         44,873              +0.157 ns           167,082 first pass
of the second freeze's flow
============================  ===============  ==================  ==================  ====================

At placement the history adds 36% of wire length (1.82 to 2.47 million um of half-perimeter in
layout B). Of the congestion that the global router reports, 20.5% is on the history's own nets
and most of the rest on unnamed nets of its selects, against none before. The peak is in
channel L at the east end (2563 um, 619 um), where the return path of lanes 2 and 3 and the
interfaces of banks 12 to 15 meet the history. A denser placement (B) shortens the wires but
leaves the channels as full. Confining each lane's history to its lane row's margin (C) moves
the flip-flops away from the return register, and the 192 data wires of each lane then run
along the channel to reach them. The held rooms of the second freeze (D) take more of the same
channels.

What would make room is taller channels U and L, and the plan keeps their heights and allows
the die only two more cell rows, 0.022 mm2, against 0.229 mm2 of new cells. Reuse is therefore
recorded as the fourth attempt at requirement 6 (the specification's "Attempts to meet
requirement 6") and left out of the frozen design.

Not done: a layout of C or D to the end, and a reuse confined to the near ports, which the cycle
model did not evaluate.
