Run 003: first whole sign-off of the top
========================================

The routed top (29,236 placed cells, die 2888.64 x 2415.42 um, 6.977 mm2, aspect 1.196) went
through a whole ``signoff run signoff/wrp_top.toml`` on the lanes' routed views. The verdict was
SIGNOFF FAIL with 17 checks passing. The report lines are in ``runs/reports/signoff_wrp_top_1.txt``.

Setup met in every mode and corner (func slow +0.21 ns by the flow's extraction). The failures,
with their causes as far as they were read:

- ``slack``: 46 hold misses of up to -0.96 ns in shift, all on the register port's crossing from
  ``mcu_clk`` into ``clk``. The shift constraints timed the two clocks together with no bound on
  that crossing. They now carry the func bound and no hold check. Not rerun.
- ``antenna``: 566 nets over the ratio. The top flow has no antenna repair and no diodes at the
  lane pins yet.
- ``electrical``: 65 switching ports with no port buffer, and one buffer at 305.9 fF.
- ``drc``: well spacing rules (NBL.c, NBL.d, NW.b1) in one column at x = 1466.7 um, and 4096
  Metal1 pin shapes off the 5 nm grid.
- ``bench`` and all that follows from its workload run (gatesim, coverage, mutants, power, ir,
  goals): the run read a workload mesh that was being changed in the working tree, and the bench
  stopped on its own legality check. The committed bench passes ``--only bench`` (run 002 ran the
  same runs through the lane).
- ``lvs`` failed and its report was not read. ``levels`` needs a passing lane run.
- The flow's router left one Metal2 spacing violation at ``scan_out[1]`` of ``u_lane1`` and
  ``u_lane3``, where the lane's Metal2 obstruction comes within 0.32 um of the pin.

Every miss stands in ``signoff/pending``. None of the layout fixes has been made yet.
