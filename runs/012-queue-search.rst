Run 012: queue depth for both rules, over the line phase
=========================================================

The late change's rule depends on Q and on the phase at which each plane's lines start, so the
depth was chosen again with the cycle model. First the model's line sequencing was made the
RTL's, then the legal family was searched under the aged rule with the line-start delay as one
more dimension. Every figure here is from ``model/gather_cycle_model.py`` at commit 5dbf27c or
later (the sequencing is unchanged since), R=1, measured over output lines 2 to 5.

Line sequencing
---------------

The probe's ``+line_trace`` gave the RTL's sequence on the worst legal mesh: ``ln_start`` comes
3 cycles after a plane's last ``ln_done`` (the near plane also waits for its buffer, 2 cycles
after the read of its last word), the first request 23 cycles after ``ln_start``, and the near
line buffer is read with four words in flight, 400 words in 499 cycles. The model had started
each line 10 cycles after the last ``ln_done`` and read the near line at one word a cycle, so
its lines were 2772 cycles against the RTL's 2863. With the RTL's sequence, and a far lane ten
pixels ahead of the merge (the FIFO's eight entries, its input register and the lane's output
register), the model's lines are 2863 cycles, as the RTL's.

The frozen RTL's grant trace (``make sim-trace-workload``) and the model's (``--trace``) were then
compared request by request with ``model/compare_trace.py``: under far-first on the worst legal
mesh at Q = 4, every one of the 51,200 requests of lines 2 to 9 waits exactly as long in both.
Lines 0 and 1 differ, because the RTL's first line waits for the mesh, and the comparison fails
there, as it does for an aged-rule model trace against the far-first RTL.

Search
------

A coarse pass ran the whole legal family (13,328 meshes) at Q = 6 and 7 with start delays of 10,
23 (the RTL's) and 50 cycles, in lane order among aged heads (80 minutes on ten processes). A
fine pass then ran the 100 worst meshes of each depth by rate and the 25 worst by wait (216
meshes) at Q = 4 to 7, delays of 10 to 80 cycles by 10, and both orders among aged heads
(14 minutes on eight processes), and once more at the RTL's delay of 23. Q = 4 and 5 were run on
the fine pass's meshes only, not on the whole family. They miss there already, so the whole
family can only be lower.

.. code-block:: text

   python3 model/gather_cycle_model.py --search --rows 1 --rules aged --queue 6 7 \
       --delays 10 23 50 --first 2 --count 4 --ranks 5 --results coarse_q67.tsv
   python3 model/gather_cycle_model.py --search --rows 1 --rules aged --queue 4 5 6 7 \
       --delays 10 20 30 40 50 60 70 80 --aged-order fixed oldest --first 2 --count 4 \
       --shapes coarse_q67.tsv --worst 100 --results fine.tsv

Coarse pass, whole family, lane order among aged heads (lowest lane rate in percent, longest wait
in cycles):

=== ============ ============ ============ ==============
Q   delay 10     delay 23     delay 50     all three
=== ============ ============ ============ ==============
6   80.0, 11     78.6, 11     74.6, 11     74.6, 11
7   70.2, 21     75.0, 21     71.5, 21     70.2, 21
=== ============ ============ ============ ==============

Fine pass, delays 10 to 80:

=== ====================== ======================
Q   lane order             oldest first
=== ====================== ======================
4   66.1, 6                66.1, 6
5   70.5, 8                71.7, 6
6   74.6, 12               77.0, 8
7   70.2, 21               76.2, 10
=== ====================== ======================

At the RTL's own delay of 23 cycles, Q = 6 gives 79.5% and 7 cycles oldest-first, and 78.6% and
11 cycles in lane order.

The two orders differ, so the oldest aged head wins, as the plan requires. No depth up to 7 holds
every lane at 85%. Q = 6 with oldest-first is the best: the highest lowest rate (77.0%), with
every wait within 8 cycles. A deeper queue lets more heads age together, and in lane order lane
3's aged head then waits for up to 21 cycles; oldest-first bounds that, but the rate falls again
at Q = 7. What limits the rate at every depth is the same as under far-first: two lanes that want
the same banks at different addresses, one head a lane, and one grant a bank and cycle.

Worst meshes at Q = 6, oldest first (bows on odd far cells; near bows on even cells unless
marked odd):

======================================================================= ===== ===== ====
mesh                                                                    delay rate  wait
======================================================================= ===== ===== ====
far 2, near 5/4 from 48, near a row down, far bow 2.97, near bow 1.97     50   77.0    7
far 7/4, near 2 from 24, near a row down, far bow 2.97, near bow 1.97     23   79.5    6
far 2, near 1 from 8, near a row down, far bow 2.97, near bow 1.97 odd    10   81.3    8
======================================================================= ===== ===== ====

The first is the lowest rate of the search, the third the longest wait.
The testbench cannot move the RTL's line start, so the reference case ``aged_worst`` is the
second, the worst at the RTL's own delay. The first gives 90.2% at a delay of 23.

Far-first at Q = 6
------------------

The whole family under far-first at Q = 6 and the RTL's delay (16 minutes on five processes):
the lowest lane rate is 50.4%, on the worst legal mesh and meshes like it (near shift 32 or 40,
or the near plane a row down), and the longest wait 24 cycles (far step 1.5, near step 1.75 from
16, the near plane a row up, near bow 2.97 on odd cells, 77.6%). The worst legal mesh itself
gives 50.7% and 50.5% over lines 6 to 9, the RTL's counters 50% and 50%.

Result
------

``QUEUE_DEPTH`` is 6 (commit 04c55ce), oldest-first among aged heads. The late change's
requirement 6 is missed at every depth (77.0% over the family and the phase, 79.5% at the RTL's
phase), which the late change's own sign-off lists. Under far-first the rates are those of Q = 4.
