Run 017: the late change as an ECO on the frozen Q = 6 top, and release 1.0
===========================================================================

This run builds the late change (requirement 12) as an ECO on the frozen routed top of
run 016, signs off all three configurations against the release bars, and runs
``make signoff`` once from a clean checkout.

Clean-checkout sign-off
-----------------------

``SIGNOFF_ARGS=--release make signoff`` ran on a clean clone of commit c22a3e8 with an empty
HOME, from an empty build folder, in 2 hours 53 minutes. It built both levels and the ECO, ran
each configuration's sign-off as soon as its layout was built, and then every ``check-*``
target. The rebuilt routed DEFs equal run 016's (top md5 ``989dc11b``, lane ``e14cdad2``).

=================  ====================================================================
configuration      verdict (``--release``)
=================  ====================================================================
``wrp_lane``       SIGNOFF PASS, 28 checks passed
``wrp_top``        SIGNOFF FAIL on ``goals`` alone (29 passed): requirement 6 under
                   far-first, 50%; setup +0.097 ns, hold +0.030 ns, 64.18 mW, the
                   figures of run 016
``wrp_top_eco``    SIGNOFF FAIL, the ECO of attempt 1 below
=================  ====================================================================

Every ``check-*`` target passed in that run, ``check-eco-record`` on attempt 1's layout
included. The release bars fail an open item, so the frozen top's ``goals`` row, which is open
with three attempts, fails it there; without ``--release`` the same run is SIGNOFF OPEN
(run 016). The lane's and the frozen top's release verdicts stand for release 1.0, since
nothing that they read changed after c22a3e8. The ECO stage changed after it, so the ECO's
release run below was made again on the layout of the final stage, built by make on the same
frozen build.

The ECO stage
-------------

The stage (``make top-eco``) synthesizes eco/aged_grant.patch with the frozen top's script,
takes the changed logic cone (260 endpoints, 2,841 frozen cells out, 3,410 patched cells in,
ten new registers), and edits the frozen routed database by query. Three attempts were made on
the Q = 6 layout, each from the frozen database rebuilt by make.

**Attempt 1** (commit c22a3e8, in the clean-checkout run). As in run 015: the new cells placed
among the locked frozen cells, repair on incremental global routes (-1.068 ns), and incremental
detailed routing of the touched nets. The calls left 1,425, 1,368, 1,403 and 1,275
violations, so the stage took up every signal wire and routed the whole design anew; that
route closed (0 violations). After the routed repair and three limit rounds the flow read
-1.342 ns, and sign-off found setup -1.542 ns (port 2's ``head_pending`` to the age-order flop
on spare ``spare_bank13_flop_0``), reset recovery -0.439 ns functional and -1.130 ns in shift
mode, hold -0.036 ns at the fast corner, and six slew pins. Two causes were found: the flag
flops took their clock from the nearest sequential cell, which was a head clock gate on an
upper net of the tree, so they were clocked 1.03 ns early; and the frozen buffers that the
new cells joined (an ``inv_2`` and a ``buf_2`` on a port's read pointer, at 0.29 and 0.35 pF)
could not be resized, since every unchanged cell was kept.

**Attempt 2** (commits c21ad70 and f551659). Flags clocked from registers only; frozen gates
and buffers that drive new cells open to resizing in place; after the full route, every
frozen gate and buffer open, and a repair on the full route's global routes (-3.55 to
-0.45 ns). That repair's buffers and new sizes left the detailed router at 5,980 violations
after four calls; without it the same placement routed on. With one incremental call ahead of
the full route, the full route rested at 12,881 violations.

**Attempt 3** (commit 799f7bb, the stage as it stands). No incremental detailed route; the
full route straight after the repair on global routes, repair on the extracted routes with
every frozen gate and buffer open, then the limit rounds. The route closed in one call
(71,729 violations at the first pass, 0 after 22).

Results of attempt 3
--------------------

The layout was built by make (``make top-eco``) from commit 3c69fea on the frozen build of the
clean-checkout run, at four layout threads. A trial of the same script, started 15 minutes
earlier, followed it pass for pass. The flow's final stage read setup -0.331 ns, hold
+0.069 ns, 40,637 cells, 0 router violations.

=========================================  =======================================
figure                                     result
=========================================  =======================================
cone: endpoints, cells out, cells in       260, 2,841, 3,410 (ten new registers)
spares taken                               46 (36 gates, 10 scan flops)
cells added, removed, resized, moved       6,729, 3,114, 462, 446
nets routed again                          39,127 (every signal net)
router and antenna violations              0 and 0
slew and load limits, flow                 0 after two limit rounds
macros and lanes, pins, die                22 unchanged, 166 unchanged, equal
equivalence with the patched RTL           equivalent (``make equivalence-eco-final``)
scan shift through every chain             16 chains, 11,896 flops, every bit intact
                                           (``make check-scan-shift-eco``)
stage run time                             47 minutes at four threads
=========================================  =======================================

The lists of every instance added, removed, resized and moved, by name, cell and place, the
spares taken and the nets routed again are in ``runs/eco``, written by
``flow/lib/eco_record.py`` from the two DEFs (``make eco-record``). The cells added hold the
3,410 of the cone with their repair buffers, diodes and ties. The 446 moved cells are frozen
gates and buffers that the routed repair left at their size: the repair may resize every
frozen gate and buffer in place, and its own legalization moved some of them beside resized
neighbours. The rule that only new and resized cells move is therefore not met; the moved cells
are all numbered repair and synthesis cells, and no register, clock cell, macro or pin moved.

Sign-off of the ECO database
----------------------------

``signoff run signoff/wrp_top_eco.toml --record`` on this layout (the release bars need the
record written by a run of its own):

==================  ===========================================================================
check               result
==================  ===========================================================================
frozen              PASS: ports, pins, pin order, outline and placement against the frozen
                    DEF, with the exceptions of ``signoff/wrp_top_eco.toml``
design, structure   PASS
equiv, rtl          PASS
routing, drc, lvs   PASS
electrical          PASS (slews, loads, fanout at every corner)
antenna, grid       PASS
crossings, sdc      PASS
slack               FAIL: functional setup -0.460 ns and recovery -0.436 ns at the slow corner,
                    shift-mode recovery -1.235 ns and setup -0.784 ns; hold +0.0485 ns
bench, gatesim      OPEN (listed): the workload fails on the counters' rule
coverage, mutants,  OPEN (listed): not measured, they need the workload
power, ir, goals
record              12 figures written to runs/signoff.csv
==================  ===========================================================================

Verdict: SIGNOFF FAIL on ``slack``; open: bench, coverage, mutants, gatesim, power, ir, goals.
The slack row was added to ``signoff/pending`` after this run, so the release run below lists
it as open.

The worst setup paths at the slow corner (``runs/eco/timing.txt``, made by ``make eco-timing``
from both sign-off runs):

=====  ===============  =====  =========  =============================================  ==============================================
mode   corner           check  slack, ns  start point                                    end point
=====  ===============  =====  =========  =============================================  ==============================================
func   slow_1p08V_125C  setup  -0.460     ``spare_port1_flop_0/Q`` (port 1's flag)       port 3's ``u_head_gate.u_cell/GATE``
func   slow_1p08V_125C  setup  -0.436     ``u_core_reset.stage2`` (recovery)             ``u_line_sequencer.busy[0]`` reset
func   slow_1p08V_125C  setup  -0.422     port 1's ``read_pointer[2]``                   ``spare_port1_flop_0/D`` (port 1's flag)
func   slow_1p08V_125C  setup  -0.411     ``u_core_reset.stage2`` (recovery)             the near line buffer's ``reserved[0]`` reset
=====  ===============  =====  =========  =============================================  ==============================================

Timing before and after, worst slack of each mode, corner and check (frozen: run 016's layout
in the release run of c22a3e8; ECO: this run):

=====  ===============  ===================  =============  ===========  ===========
mode   corner           setup, ns (recovery  hold, ns       setup, ns    hold, ns
                        included), frozen    frozen         ECO          ECO
=====  ===============  ===================  =============  ===========  ===========
func   slow_1p08V_125C  +0.097               +0.239         -0.460       +0.236
func   typ_1p20V_25C    +2.111               +0.103         +1.886       +0.118
func   fast_1p32V_m40C  +2.724               +0.030         +2.595       +0.049
shift  slow_1p08V_125C  +0.827               +0.239         -1.235       +0.236
shift  typ_1p20V_25C    +3.360               +0.103         +1.839       +0.117
shift  fast_1p32V_m40C  +4.738               +0.030         +3.614       +0.049
=====  ===============  ===================  =============  ===========  ===========

The loop misses by 0.460 ns, from a flag flop to a head clock gate's enable, where the frozen
top met it by +0.097 ns. The flags sit on spare scan flops picked near the middle of the cells
that they feed (port 2's and 3's flags on bank 13's spares), and the new routes of the loop
run longer than the frozen ones. The reset recovery misses come from the core reset
synchronizer and from ``rst_n`` in shift mode: the frozen clock stage built and repaired that
tree on its own routes (run 016), and the full route made them anew. Hold, slews, loads,
routing, DRC and LVS pass.

The patched workload fails on ``aged_worst`` (far lane 0 at 142% by the rate counters' rule,
listed as ``wrp_top_eco:bench``), and sign-off takes the bench figures, coverage, mutants,
power and drop from that workload, so they are not measured on this database. The patched
workload's own print gives the lowest lane 79% and the longest gather wait 6 cycles
(``make eco-sim-workload``).

Release runs
------------

=================  ===================================  ===================================================
configuration      run                                  verdict with ``--release``
=================  ===================================  ===================================================
``wrp_lane``       clean checkout of c22a3e8            SIGNOFF PASS, 28 passed
``wrp_top``        clean checkout of c22a3e8            SIGNOFF FAIL on ``goals`` alone, 29 passed
``wrp_top_eco``    commit b0ef242 on the layout of      SIGNOFF FAIL, 24 passed (``lock``, ``frozen``,
                   3c69fea                              ``drc``, ``lvs``, ``electrical``, ``record``);
                                                        failed: slack, bench, coverage, mutants, gatesim,
                                                        power, ir, goals, each a row of the pending list
=================  ===================================  ===================================================

The sign-off command refuses ``--release`` and ``--record`` in one run, so the ECO had a
``--record`` run first and then its release run. In the clean-checkout run the lock check was
not applicable, because no copy of the locked limits sat beside that checkout; ``signoff lock``
run afterwards on the main line passes (3 locked files, none changed), and the ECO's release
run compared them (``lock`` PASS). Short excerpts of the verdicts are in
``runs/reports/signoff_release_017.txt``.

Hand-off
--------

``make handoff`` ran once, after the ECO's sign-off run, in the checkout of the ECO's layout,
whose build held the frozen layouts and the lane's and frozen top's sign-off folders of the
clean-checkout run. It built both folders, ``build/handoff/frozen`` and ``build/handoff/eco``,
each with the 18 views of doc/integration.rst (``wrp_top.gds``, ``wrp_lane.gds``,
``wrp_lane.lef``, the lane's three Liberty views, both netlists, each level's SPEF at three
corners and the SDC of each mode), and the ECO folder also the ECO record. It was not run from
a clean checkout on its own.

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 92ead1f passed (17 steps, the two
probe steps failing as listed in ``signoff/pending``).

Not run
-------

- A fourth ECO attempt. The next steps would be to keep the repair's legalization to resized
  cells (so that no frozen cell moves without a new size), to pick the flags' spares beside
  their own port, and to repeat the frozen clock stage's reset-tree repair after the full
  route.
- ``make signoff`` from a clean checkout of the final commit: the clean-checkout run was made at
  c22a3e8, before the last ECO changes; the ECO's layout and sign-off of this record were made
  by make from commit 3c69fea on that run's frozen build, whose layouts are equal to run 016's.
