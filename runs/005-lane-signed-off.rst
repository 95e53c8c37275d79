Run 005: lane signed off
========================

The lane's queue reads are now steered inside their arrays (a pointer past the last entry never
occurs, but its read was unknown in the RTL), so both levels prove equal to their synthesis
netlists with the RTL's unknowns matched to no value. The lane was laid out again from that
RTL, which is the frozen RTL (commit 27806d1). The bench gained the ``overrun`` and ``bottom``
runs, which catch the inverted slot compare and the stage load of the overrun check and the
bottom-edge row count.

The whole run ``signoff run signoff/wrp_lane.toml`` ended **SIGNOFF PASS** (29 passed, five not
applicable). The figures are in ``runs/signoff.csv`` and the report lines in
``runs/reports/signoff_wrp_lane_2.txt``. The run before it, with ``--record``, failed only on the
pending row for the record, which nothing failed under any more.

=========================  =======================  =========================
figure                     run 002                  run 005
=========================  =======================  =========================
setup slack, func slow     +0.563 ns                +0.562 ns
hold slack                 +0.051 ns                +0.064 ns
cells (synthesis, placed)  13,113, 14,818           13,123, 14,916
mutants, all               26 of 30                 28 of 30
mutants, control           13 of 20 (14 needed)     15 of 20
coverage, lines/branches   95.9% / 93.2%            99.3% / 97.9%
IR drop VDD / VSS          0.031%                   0.033% / 0.030%
power, workload            9.92 mW                  9.77 mW
=========================  =======================  =========================

What the run left out is in its notes: DRC density was not checked, the reset crossing in shift
mode is listed with a reason and not verified, 92 of 5,953 compare points of the netlist-to-RTL
check rest on 20,000 random cycles rather than a proof, and activity comes from a run without
cell delays. The seven surviving mutants and the reason that no port shows each are listed in
``tb/README.rst``.
