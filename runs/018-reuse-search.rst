Run 018: texel reuse in the cycle model, queue depth and reference meshes
==========================================================================

The second freeze adds texel reuse at the gather ports, and reuse changes both the queue depth
that the late change's rule wants and which legal meshes are worst. So we added reuse to the
cycle model, searched the legal family again for Q = 4 to 7 under far-first and the aged rule,
and found the worst meshes again at the RTL's line start. The second freeze did not keep reuse,
because its layout did not route (runs 020 and 022), so the design keeps Q = 6 from run 012 and
its reference meshes, and this search records the fourth attempt at requirement 6. Every figure
here is from ``model/gather_cycle_model.py`` at commit 10bdbd3 (the searches ran on a copy of
that commit, where reuse was on by default; from commit 5092bd0 on it needs ``--reuse``), R=1, measured over output lines 2 to 5, with ten return places a lane and
the aged rule oldest first.

Reuse in the model
------------------

Each gather port keeps the word tags (bank and address) of the last four requests of its lane
to enter. When a request enters, each of its three words is compared with those twelve tags,
and a word that matches is held. A held word is never arbitrated and comes back from the port's
history, even where the matching request is still queued or in flight, because the port returns
in order. A request whose words are all held leaves in its first cycle as the head, with a wait
of 1, and returns its credit as usual. The lane's line start clears the tags. Merging of equal
bank addresses between lanes is unchanged.

Without reuse the model repeats release 1.0: its worst legal mesh gives 50.4% and 10 cycles
under far-first at Q = 6, as in run 012. ``aged_worst`` gives 79.4% and 6 cycles
oldest first, where run 012 recorded 79.5%. The 0.1 point comes from the lanes' pixel path of
commit 6b3d022, which is later than run 012, and the model at commit eed6428 still gives 79.5%.

The reference meshes ``worst`` and ``aged_worst`` at a line start of 23 cycles, lowest lane rate
in percent and longest wait in cycles:

=======================  ==  ==============  ==============  ==============  ==============
mesh                     Q   far-first       far-first       aged            aged
                             without reuse   with reuse      without reuse   with reuse
=======================  ==  ==============  ==============  ==============  ==============
``worst``                6   50.4, 10        92.9, 5         92.1, 5         92.9, 5
``worst``                7   50.4, 12        92.9, 6         92.1, 7         94.2, 7
``aged_worst``           6   62.5, 16        85.5, 9         79.4, 6         90.2, 5
``aged_worst``           7   62.5, 18        85.5, 10        85.6, 8         90.8, 7
=======================  ==  ==============  ==============  ==============  ==============

Search
------

Each setting of the whole legal family (13,328 meshes) took 22 to 30 minutes on six processes,
beside the layout runs on the same machine, so the whole family at every depth, rule and line
start (24 settings) would have taken about ten hours. We ran the following, in this order.

.. code-block:: text

   # whole family, aged rule, Q = 6 and 7, line start 23 (in four parts, 45 minutes)
   python3 model/gather_cycle_model.py --reuse --search --rows 1 --rules aged --aged-order oldest \
       --queue 6 7 --delays 23 --first 2 --count 4 --ranks 5 --jobs 6 --part K 4 \
       --results coarse_aged_d23_partK.tsv
   # worst meshes of each half of the family, Q = 4 to 7, line starts 10 to 80 (11 minutes)
   python3 model/gather_cycle_model.py --reuse --search --rows 1 --rules aged --aged-order oldest \
       --queue 4 5 6 7 --delays 10 20 23 30 40 50 60 70 80 --first 2 --count 4 --jobs 6 \
       --shapes coarse_aged_d23_part1.tsv coarse_aged_d23_part2.tsv --worst 50 --results fine1_aged.tsv
   python3 model/gather_cycle_model.py --reuse ... --shapes coarse_aged_d23_part3.tsv coarse_aged_d23_part4.tsv \
       --worst 50 --results fine2_aged.tsv
   # whole family, aged rule, Q = 7, line starts 10 and 50 (in four parts, 59 minutes)
   python3 model/gather_cycle_model.py --reuse --search --rows 1 --rules aged --aged-order oldest \
       --queue 7 --delays 10 50 --first 2 --count 4 --ranks 5 --jobs 6 --part K 4 \
       --results coarse_aged_q7_d10_50_partK.tsv
   # whole family, far-first, line start 23 (27 minutes), then its worst meshes (1 minute)
   python3 model/gather_cycle_model.py --reuse --search --rows 1 --rules far-first --queue 7 --delays 23 \
       --first 2 --count 4 --ranks 5 --jobs 6 --results coarse_far_first_d23.tsv
   python3 model/gather_cycle_model.py --reuse --search --rows 1 --rules far-first --queue 4 5 6 7 \
       --delays 10 20 23 30 40 50 60 70 80 --first 2 --count 4 --jobs 6 \
       --shapes coarse_far_first_d23.tsv --worst 20 --results fine_far_first.tsv
   # tables from the parts
   python3 model/gather_cycle_model.py --tables coarse_aged_*.tsv --ranks 3

The fine pass took the 50 worst meshes of each depth by rate and the 12 longest waits from each
half of the family at a line start of 23, 220 meshes in all, so it holds the 50 worst of the whole
family at Q = 6 and at Q = 7. The tables of the whole family at Q = 7 end:

.. code-block:: text

    R W    order     rule      aged    Q delay      lowest    line   wait
    1 1    fixed     aged      oldest  7 all          84.0    2953      8    84.0  7 50  far step 7/4, near step 2, near shift 48, ...
    1 1    fixed     aged      oldest  7 10           89.0    2931      8
    1 1    fixed     aged      oldest  7 23           87.6    2948      8
    1 1    fixed     aged      oldest  7 50           84.0    2953      8

Aged rule
---------

Whole family (lowest lane rate in percent, longest wait in cycles):

===  ==============  ==============  ==============  ==============
Q    start 10        start 23        start 50        all three
===  ==============  ==============  ==============  ==============
6    not run         85.8, 7         not run         not run
7    89.0, 8         87.6, 8         84.0, 8         84.0, 8
===  ==============  ==============  ==============  ==============

Worst 220 meshes:

===  ==============  ==============  ==============  ==============  ==============
Q    start 10        start 23        start 50        10, 23, 50      10 to 80
===  ==============  ==============  ==============  ==============  ==============
4    80.5, 5         79.8, 5         76.6, 5         76.6, 5         75.3, 6
5    84.2, 6         83.3, 6         81.1, 6         81.1, 6         78.7, 6
6    85.9, 7         85.8, 7         83.2, 7         83.2, 7         80.3, 7
7    89.1, 8         87.6, 8         84.9, 8         84.9, 8         81.7, 8
===  ==============  ==============  ==============  ==============  ==============

Every depth holds its waits within 8 cycles, and none holds every lane at 85% once the line
start moves away from the RTL's 23 cycles. Over the whole family at Q = 7, the lowest rate at a
start of 50 cycles (84.0%) is lower than on the worst meshes of the start of 23 (84.9%), so the
meshes that are worst at one start are not always worst at another. With oldest first the longest wait grows by one cycle
a depth and reaches the limit at Q = 7, while the lowest rate still rises with depth. The lowest
rates come at late line starts (50 to 80 cycles). The worst meshes step 2.0 source pixels an
output pixel in the near plane, the family's largest step, so a near lane's next request on a
row shares only one of its three words with the one before. Both planes bow by 2.97 rows.

Q = 4 and 5 ran on the worst meshes only. They are lower there than Q = 7 is over the whole
family (84.0% at 10, 23 and 50 cycles), and the whole family can only be lower still. Q = 6 ran
on the whole family at 23 cycles only, and its figure at 10, 23 and 50 cycles on the worst meshes
(83.2%) is already below Q = 7's over the whole family.

Queue depth
-----------

With reuse, no depth reaches 85% with every wait at most 8 cycles, so Q would be the depth with
the highest lowest rate among those within the wait limit. That is Q = 7: 84.0% at line starts of 10, 23
and 50 cycles over the whole family, 81.7% over 10 to 80 cycles on the worst meshes, and a
longest wait of 8 cycles everywhere. Without reuse run 012's Q = 6 stands, and requirement 6
stays a listed miss under both rules.

Far-first
---------

Under far-first the rates do not depend on Q. On 60 family meshes drawn at random (a short
check with ``simulate`` outside the repository), and on the
25 worst of the far-first search at every line start from 10 to 80 cycles, Q = 4 and Q = 7 give
every lane the same rate, and only the waits grow with depth. So the whole family ran at Q = 7
alone (27 minutes), and its 20 worst meshes by rate and 5 by wait at Q = 4 to 7 and line starts
10 to 80 (1 minute).

==============================================  ============  ============  ============
meshes                                          rate          wait, Q = 6   wait, Q = 7
==============================================  ============  ============  ============
whole family, start 23                          75.0          not run       18
worst 25, starts 10, 23, 50                     72.7          15            18
worst 25, starts 10 to 80                       71.1          15            18
==============================================  ============  ============  ============

The longest far-first wait over the whole family, 18 cycles at Q = 7, comes on a mesh whose
lowest lane gets 81.6% (far step 1.75, near step 1.5 from 8). Reuse lifts far-first from 50.4% to
75.0% at the RTL's line start, and requirement 6 stays a miss under far-first.

Worst meshes with reuse
-----------------------

The lowest lane rates at the RTL's line start of 23 cycles over the whole family are kept in the
model as the shapes ``reuse_worst`` (far-first) and ``reuse_aged_worst`` (aged rule at Q = 7, the
longer wait breaking a tie). Both bow the far and near plane by 2.97 rows (95/32) on alternate
mesh columns and keep the near plane on the far plane's rows. A near shift of 8 and one of 40
source pixels give the same figures, since 16 words are one turn of the bank map, and the shapes
take 8. No case is committed for them, because the design has no reuse, and the reference cases
``worst`` and ``aged_worst`` stay release 1.0's meshes.

======================  ======================================================  ==========  ===========
shape                   mesh                                                    far-first   aged, Q = 7
======================  ======================================================  ==========  ===========
``reuse_worst``         far step 2, near step 2 from 8, near bows on even       75.0, 15    88.1, 7
                        columns (near phase 1)
``reuse_aged_worst``    far step 1, near step 2 from 8, near bows on odd        79.9, 14    87.6, 7
                        columns (near phase 0)
======================  ======================================================  ==========  ===========

Not run
-------

The whole family ran at 23 cycles for Q = 6 and 7 under the aged rule and for far-first, and at
10 and 50 cycles for Q = 7 under the aged rule. The whole family at Q = 4 and 5, at Q = 6 with
line starts of 10 and 50, and under far-first at 10 and 50 did not run, and neither did line
starts other than 10, 23 and 50 outside the worst meshes. The arguments above cover the choice
of Q, but the family's own lowest figures at those settings are not known. The aged rule's worst
meshes at 10 and 50 cycles were not run again at other depths or line starts. Nothing here was
compared with the reuse RTL request by request (``make eco-compare``), and no workload ran on
the reuse meshes.
