run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001,wrp_lane,synthesis R=2,0.04,0.00,,,,276780,19295
001,wrp_top,synthesis R=2,0.02,0.00,,,,540241,35650
001,wrp_lane,synthesis R=1,0.08,0.00,,,,195935,13183
001,wrp_top,synthesis R=1,0.00,0.00,,,,314559,18584
002,wrp_lane,routed and signed off (whole run),0.563,0.00,0.051,0,0,600890,14818
003,wrp_top,routed and signed off (whole run),0.214,0.00,-0.962,,1,6977000,29236
004,wrp_lane,routed (pins behind a south-edge band),0.411,0.00,0.068,0,0,600890,14848
004,wrp_top,routed (port buffers, lane-edge diodes, antenna repair),0.266,0.00,0.065,,0,6977000,31686
005,wrp_lane,signed off (whole run PASS),0.562,0.00,0.064,0,0,600893,14916
006,wrp_top,routed and signed off (whole run OPEN on goals only),0.285,0.00,0.055,0,0,6977300,32784
007,wrp_top,global route (gather window on all four ports),-1.797,,,68504,,6977300,53131
007,wrp_top,detailed route stopped (gather window on the near ports),-0.062,,,1032,83743,6977300,
007,wrp_top,global route (near window with bank numbers decoded at the banks),-2.198,-379.35,0.081,1261,,6977300,42157
008,wrp_lane,routed (head-only frozen design),0.444,0.00,0.075,0,0,600893,14996
008,wrp_top,routed (head-only frozen design),0.166,0.00,0.038,,0,6977300,36416
010,wrp_lane,signed off (whole run PASS),0.437,0.00,0.062,0,0,600893,14996
011,wrp_top,signed off (whole run OPEN on goals only),0.009,0.00,0.051,0,0,6977279,36416
012,wrp_top,cycle model: queue depth search (aged oldest-first Q=6 77.0% wait 8; far-first 50.4%),,,,,,,
013,wrp_top,clock tree (frozen at Q=6),0.341,0.00,0.100,,,6977280,32645
013,wrp_top,routed (frozen at Q=6),0.119,0.00,0.081,,0,6977280,36981
013,wrp_top_trial,clock tree (late change trial at Q=6),0.389,0.00,0.100,,,6977280,33419
013,wrp_top_trial,clock tree (late change trial at Q=6 oldest first),0.417,0.00,0.100,,,6977280,33187
014,wrp_lane,signed off again at Q=6 (whole run PASS),0.437,0.00,0.062,0,0,600893,14994
014,wrp_top,signed off at Q=6 (whole run OPEN on goals only; flat shift check -0.238),0.147,0.00,0.021,0,0,6977279,36959
015,wrp_top_eco,ECO on run 008 (global routes after repair; detailed route stalls),0.110,0.00,0.101,,95,6977279,38122
016,wrp_top,frozen top with the lanes' reset branch (whole run OPEN on goals only; flat checks pass),0.097,0.00,0.030,0,0,6977279,37000
017,wrp_lane,release run (whole run PASS with --release),0.437,0.00,0.062,0,0,600893,14994
017,wrp_top,release run (whole run FAIL with --release on goals only),0.097,0.00,0.030,0,0,6977279,37000
017,wrp_top_eco,ECO attempt 1 (incremental then full route; sign-off setup -1.542),-1.342,-26.65,0.004,,0,6977279,40164
017,wrp_top_eco,ECO attempt 3 (full route; frozen gates open to repair; sign-off setup -0.460),-0.331,-4.00,0.069,,0,6977279,40637
020,wrp_top,release 1.0 RTL with kept nets and held rooms: placement (2 gcell edges short),-2.389,-55.40,-0.334,2,,6977279,31810
020,wrp_top,release 1.0 RTL: route with 0.4 ns margin on global routes (router gave up),-0.643,-3.50,0.100,,11147,6977279,
020,wrp_top,release 1.0 RTL: route with no margin (router gave up),0.006,0.00,0.100,,13539,6977279,
020,wrp_top,release 1.0 RTL: 0.4 ns margin after the tree only (final; loop +0.381; sign-off setup +0.154 and loop +0.513),0.136,0.00,0.081,0,0,6977279,37770
020,wrp_top,reuse RTL: placement by the placer (3557 gcell edges short),-3.999,-690.01,-0.229,3557,,6977279,46221
020,wrp_top,reuse RTL: histories set down in the lane margins (best of ten placements; 3303 gcell edges short),-3.123,-136.46,-0.337,3303,,6977279,45610
020,wrp_top,reuse RTL: global routes after the tree (22124 gcell edges short after repair; stopped before detailed routing),-0.306,-1.35,0.067,22124,,6977279,49184
020,wrp_top,RTL without reuse: after the tree (loop +0.485),0.304,0.00,0.100,2,,6977279,33433
020,wrp_top,RTL without reuse: global routes after three repairs; router rested after one start,-1.161,-3.88,0.101,,14123,6977279,
020,wrp_top,RTL without reuse: committed flow (router restarts; final; loop -0.302),-0.371,-40.89,0.080,0,0,6977279,38499
022,wrp_top,detailed route stopped (texel reuse; flow as it was; 135k to 174k violations),0.164,,,75649,135000,6977300,48674
022,wrp_top,detailed route stopped (texel reuse; placement density 0.75),0.337,,,52647,179324,6977300,48329
018,wrp_top,cycle model with texel reuse: queue depth search (aged oldest-first Q=7 84.0% wait 8; far-first 75.0%; reuse not kept so Q=6 stands),,,,,,,
021,wrp_top_eco,small ECO on run 020's candidate: repair on estimated wires,-2.387,-42.49,0.017,,,6977279,38812
021,wrp_top_eco,small ECO on run 020's candidate: incremental route and extraction,-4.339,-100.56,0.060,,0,6977279,38812
021,wrp_top_eco,small ECO on run 020's candidate: route after the repair on routes (all ECO nets taken up; stopped at extraction),,,,,20,6977279,
023,wrp_top,routed (second freeze; SRAM clock pin buffered by the route stage),-0.404,-36.39,0.075,,0,6977279,38362
023,wrp_top,routed (second freeze; SRAM clock pins left unbuffered; loop +0.006),-0.067,-2.56,0.082,,0,6977279,38357
023,wrp_lane,signed off again on the second freeze's testbench (whole run PASS),0.437,0.00,0.062,0,0,600893,14994
023,wrp_top,whole sign-off (FAIL on slack and electrical at SRAM clock pins; goals open),-0.060,-2.02,0.050,,0,6977279,38357
024,wrp_top,routed (second freeze; each SRAM B_CLK on a buffer of its own at lead 0.2 ns; loop +0.187 at the final stage),0.190,0.00,0.081,,0,6977279,38250
024,wrp_top,whole sign-off (OPEN on requirement 6 alone; loop +0.302 on sign-off's parasitics),0.154,0.00,0.067,,0,6977279,38250
024,wrp_top,routed at SRAM lead 0.3 ns in a separate build (detailed route gave up at 11235 violations; not kept),,,,,11235,6977279,
024,wrp_top_eco,second small ECO acceptance run on run 024's layout (-7.913 on estimated wires; incremental route left 17547 violations; not extracted),,,,,17547,6977279,
025,wrp_top,third ECO acceptance candidate (rooms and spares at the change's nets; branch accept3): detailed route gave up,,,,,11718,6977279,
026,wrp_top_eco,ECO try 1 on run 024's layout (branches buffered on their wires; -0.189 on estimated wires; route left 4661 violations; not extracted),,,,3718,4661,6977279,
026,wrp_top_eco,ECO try 2 (rest of the change in the nearest room of any kind; stopped in detailed route),,,,4648,16120,6977279,
026,wrp_top_eco,ECO try 3 (new readers of kept nets drawn to their drivers; route left 508 violations; not extracted),,,,1587,508,6977279,
026,wrp_top_eco,ECO try 4 (nets in violation routed again whole; routed clean; loop -1.059; 13 frozen cells moved),-2.182,-34.33,0.072,1587,0,6977279,39350
026,wrp_top_eco,ECO try 5 (resized cells at their frozen corners; routed-again frozen nets open to repair; +0.149 on estimated wires; 17 opens; not extracted),,,,1604,17,6977279,
026,wrp_top_eco,ECO try 6 (rip-up rounds take only the change's own nets; a seed per call; one open at a repair buffer; not extracted),,,,1604,1,6977279,
026,wrp_top_eco,ECO try 7 (a repair cell at an open pin moved into the nearest held room; one short between frozen nets left; not extracted),,,,1604,1,6977279,
027,wrp_lane,routed on the frame sequencing mend (commit 9fa6e30; new input ln_wr_last_cut),0.541,0.00,0.096,0,0,600893,15013
027,wrp_lane,whole sign-off (PASS),0.540,0.00,0.077,0,0,600893,15013
027,wrp_top,first layout (flow of 394bed1): stopped after the second repair on global routes,-0.634,-9.22,0.100,,,6980757,
027,wrp_top,second layout (second global-route repair only on a miss): routed; sign-off slack -0.561 and shift recovery -0.100,-0.183,-0.18,0.081,,0,6980757,37921
027,wrp_top,third layout (commit 15028c2; repair-made buffer chains taken out; shift reset 1.4 ns in hand),0.227,0.00,0.041,,0,6980757,37755
027,wrp_top,whole sign-off (OPEN on requirement 6 alone; loop +0.469 on sign-off's parasitics),0.230,0.00,0.047,,0,6980757,37755
028,wrp_lane,routed on the overrun mend (commit 7f68416; ln_wr_open in place of ln_wr_last_cut),0.556,0.00,0.088,0,0,600893,14991
028,wrp_lane,whole sign-off (PASS; run again on the lane GDS that make merged anew),0.550,0.00,0.063,0,0,600893,14991
028,wrp_top,first layout (flow of e1247c2): stopped after the second repair on global routes,-2.719,-13.36,0.100,,,6987713,
028,wrp_top,second layout (second repair taken back): router stopped after three starts,-1.077,-1.33,0.100,,6418,6987713,
028,wrp_top,third layout (router with an hour a call): routed; 306.1 fF on one buffer at sign-off,0.118,0.00,0.080,,0,6987713,38101
028,wrp_top,fourth layout (commit 17dd680; limit rounds keep 20% in hand),0.118,0.00,0.055,,0,6987713,38219
028,wrp_top,whole sign-off (OPEN on requirement 6 alone; loop +0.193 flat),0.116,0.00,0.063,,0,6987713,38219
028,wrp_top_eco,ECO stage on the fourth layout (last routes),-0.224,-1.90,0.060,,0,6987713,
028,wrp_top_eco,whole sign-off (FAIL on the stale pending row of the capacitance miss alone),-0.094,-0.20,0.059,,0,6987713,39188
028,wrp_top_eco,whole sign-off repeated (OPEN on setup and requirement 6),-0.094,-0.20,0.059,,0,6987713,39188
029,wrp_lane,routed on the overrun check at the read (commit d776c87; lane of 141 rows grown in width),0.338,0.00,0.086,0,0,633516,15707
029,wrp_lane,whole sign-off (PASS),0.327,0.00,0.078,0,0,633516,15707
029,wrp_top,first layout: routed; two antenna violations left after the limit rounds,0.147,0.00,0.015,,0,6987713,38976
029,wrp_top,whole sign-off of the first layout (stopped after FAIL on antenna),,,,,0,6987713,38976
029,wrp_top,antenna stage on the first layout (commit aef9b3c; two diodes),0.147,0.00,0.015,,0,6987713,38979
029,wrp_top,whole sign-off (OPEN on requirement 6 alone; loop +0.250 flat),0.071,0.00,0.043,,0,6987713,38979
029,wrp_top_eco,ECO stage on the frozen top (final stage),-0.651,-10.55,0.012,,0,6987713,40293
