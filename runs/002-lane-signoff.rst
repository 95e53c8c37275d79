Run 002: first whole sign-off of the lane
=========================================

The routed R=1 lane (13,113 synthesized cells, 14,818 placed, die 1096.3 x 548.1 um at 66.8%)
went through a whole ``signoff run signoff/wrp_lane.toml``. The verdict was SIGNOFF FAIL with 26
checks passing. The report lines are in ``runs/reports/signoff_wrp_lane_1.txt``.

=========================  ===========================================================
Figure                     value
=========================  ===========================================================
setup slack, func slow     +0.563 ns
hold slack, func fast      +0.051 ns
clock skew, latency        0.043 ns, 1.15 ns
router violations, DRC     0, 0 (KLayout main rules), LVS clean
IR drop                    0.031% (limit 1.5%)
power (workload)           9.92 mW
coverage                   95.9% of lines, 93.2% of branches
mutants                    26 of 30 overall, 13 of 20 in control logic (14 needed)
=========================  ===========================================================

Three checks failed. ``structure`` named ``scan_mode`` as an unread input, and the lane's
configuration now lists it with its reason. ``record`` needs a recorded run. ``mutants`` left
six control survivors, among them the overrun compare in ``wrp_lane_request.sv`` and the
reset of ``clamp_valid`` in ``wrp_lane_position.sv``. They need sharper bench checks, which
have not been written yet, so the item stands in ``signoff/pending``.
