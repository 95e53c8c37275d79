Run 009: a trial of the late change as an ECO
=============================================

The late change (requirement 12) makes any gather request that has waited four cycles win its
bank, the oldest first. It is to be made as an ECO on the signed-off frozen database. The frozen
top is not signed off (requirement 6 is missed), so the ECO was only tried, on a check layout of
the frozen design of run 008 saved after global routing. The trial's patch and scripts are not
part of this repository, so none of the figures below can be reproduced from the repository:
every figure in this record, the table's included, is marked (n.r.) for that reason. The record is
kept as a trial, because it decided what the frozen design would need before the change can be
made.

How it was tried
----------------

The patch kept the frozen arbiter's place in the bank and added one shared unit that orders the
four lanes' heads by age. The age was the free-running cycle count less the head's entry stamp
(the stamps that the frozen port already keeps), a head was aged at a wait of five cycles or more,
that is four cycles beyond the uncontended wait of 1, and ages were compared up to 15. Each bank's
arbiter then took, among the heads naming it, the one that no other goes before, and its lowest
word, and equal addresses still merged. So that the change became a swap of the 16 arbiters,
synthesis kept the arbiter as a module and the frozen floorplan kept its port nets out of repair.

The aged order was checked against the cycle model's own choice on 20,000 random bank decisions
and agreed on all of them, and the check failed when the threshold was moved by a cycle or the
order among aged heads was reversed.

Findings
--------

=========================================  =====================================================
item                                       figure
=========================================  =====================================================
frozen top with the arbiters kept          (n.r.) clock stage -0.412 ns (run 008: +0.335 ns),
as modules                                 global route -0.338 ns, 1,188 shorts left by routing
cells removed by the swap                  (n.r.) 511 (365 arbiter cells, 146 repair buffers left dead)
cells added                                (n.r.) 3,089 (871 of the patch, 2,218 repair buffers)
frozen cells moved or resized              (n.r.) 0, all locked during repair
setup on global routes after repair        (n.r.) -2.774 ns (hold +0.094 ns)
paths through the arbiters                 (n.r.) -2.905 ns (placement estimate; frozen -0.031 ns)
macros, lanes and the 166 pins             (n.r.) unchanged
=========================================  =====================================================

On the worst legal mesh the patched RTL's gather probe gave (n.r.) the near lanes 94% and 93%, and the
cycle model's aged rule 94.2% and 93.8%, longest wait 5 in both. On the aged rule's own worst
legal mesh (far step 0.5, near step 1.0 from column 8, the near plane a row down, far bow
2.97 rows, near bow 1.97 on even cells) the model gave (n.r.) 66.7% and 66.3% and the RTL probe (n.r.) 87% and
87%. That gap was not explained then, so the model and the RTL were not shown to be the same rule on
that mesh.

Conclusions
-----------

The age computed from the stamps sits in the one-cycle arbitration loop and costs about 3.5 ns,
so the frozen gather port needs a registered age of each head (4 bits, saturating), which only
the port's own head loading can keep. Keeping the arbiters as modules for a swap broke the
frozen top's routing. Both are changes to the frozen design, which must be signed off before the
ECO starts, and neither meets requirement 6, which the aged rule misses over the legal family
too (66.3%, specification, Throughput). The late change is therefore not built.

Later finding
-------------

The gap between model and RTL on the aged rule's worst mesh came from the model's line
sequencing, which started each line ten cycles after the last ``ln_done`` where the RTL takes
26 cycles to its first request, with lines 91 cycles shorter than the RTL's. The aged rule's
rate depends on that phase. The model now follows the RTL's sequencing (run 012), and the
specification's Throughput section gives the aged rule's figures over the line phase.
