Run 008: layout of the frozen design after the gather attempts
==============================================================

After run 007 the gather path went back to head-only, far-first arbitration with Q = 4 and the
port's one-hot bank selects, and kept the credits sent by the top, the lane's ``ln_hold``
output, the entry stamps and the rate counters (RTL frozen at dae1240). Both levels were laid
out again from a clean build folder, and a second build from the same commits gave the same
routed DEFs (lane ``1e50beed``, top ``03242d90``, first 8 hex digits of their SHA-256).

The first layout of this design still decoded the bank numbers at the banks, as run 007's last
attempt did. Its detailed route ended with 9,504 violations, most on TopMetal1 and Metal5 in
the middle of channel M2, where every bank's decoder drew all four ports' 4-bit codes. With the
one-hot selects back, the next layout routed clean. One later layout (after the lane's
``ln_hold`` got its output budget) missed setup on global routes by 1.07 ns on two endpoints,
one port's select into bank 14's address across the bank field. The route stage now goes on
to detailed routing and the repair on extracted routes when such a miss stays within 1.2 ns and
5 ns in all, and writes the paths before it stops otherwise. That layout is this run.

====================  ============  ============================
figure                lane          top
====================  ============  ============================
cells                 14,996        36,416
utilization           67.1%         (macros and lanes fixed)
die                   1096.32 x      2888.64 x 2415.42 um,
                      548.10 um      6.977 mm2
setup, flow           +0.444 ns     +0.166 ns
hold, flow            +0.075 ns     +0.038 ns
router violations     0             0
antenna violations    0             0
====================  ============  ============================

The project's own checks (``make check-all``) pass on these layouts: flat timing over both levels
in both modes at every corner (worst setup +0.166 ns at the slow corner, worst hold +0.012 ns at
the fast corner), the clock arrivals at the port registers (within 0.221 ns of their mean at the
slow corner), scan shift through every chain, the four-state run, the floorplan and scan
targets, and TopMetal2 spacing. The fast corner's flat hold of 0.012 ns is the thinnest margin
of the design.
