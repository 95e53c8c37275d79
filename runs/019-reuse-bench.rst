Run 019: the texel reuse bench
==============================

The second freeze adds texel reuse to the gather ports (commit 1d1ea73). Each port keeps the
tags of its lane's last four requests, holds every word of an entering request that matches
one of them, and returns the held word from a history in the crossbar instead of a bank read.
The freeze is accepted only with tests of the tags, the in-flight case, the all-held
request, the line-start clear and each reset in mid-reuse. This run adds a bench for them,
written from the behaviour stated for the ports and not from their RTL.

The bench
---------

``tests/wrp_reuse_tb.sv`` drives ``wrp_bank_field`` alone, with the kit's SRAM models, as four
lanes and the source writer would. It keeps a scoreboard of every port's history: the last
four requests of each lane with their tags, a valid flag that a line start clears, and for
each held word the earlier word that it must repeat. It also keeps the contents of all 16
banks. From these it predicts, at the pins, what every request must return and when:

* Every word of a request returns exactly once and no later than its ``gr_last``, and the
  requests of a lane return in order.
* A held word returns three cycles after the request's first cycle as the head. The bench
  finds that cycle from the pins, as the later of the request's entry and the cycle after the
  previous request left (its ``gr_last`` minus 2).
* A bank word returns with the data of a port-B read of its bank and address three cycles
  earlier. The bench watches the read enable and address at each bank's SRAM wrapper, and
  every read must serve at least one bank word, so a held word that reaches a bank fails.
* A request whose words are all held has ``gr_last`` in its first return cycle.
* Every reported wait is the leave cycle minus the entry plus one, so an uncontended request
  waits 1, and so does an all-held request that finds its port empty.
* The port sends Q credits in cycles 1 to Q after a reset and every credit comes back once
  the lanes drain. During a reset every output is low and no bank is read.

A lane's request is always three consecutive words of one source row, placed by the writer's
bank map, so reuse comes from the same overlaps as in the lanes. Lane 0 can run as a hog, one
request a cycle on banks 5 to 7 at addresses that never repeat, which keeps a stalled head in
another lane for as long as needed.

=================  ===========================================================================
phase              what it does
=================  ===========================================================================
tag_hit            Lane 1 sends each request after the one before has returned: a repeat of
                   two words, a match four requests back and none five back, a match at
                   another word position, and words with the same address in another bank or
                   the same bank at another address, which must not match.
in_flight          Four requests back to back, each matching the ones still in flight, the
                   last one all held.
in_flight_queued   Lane 3's first request stalls at the head behind the hog while four more
                   with held words queue behind it.
all_held           A repeated request (no read, wait 1, ``gr_last`` at entry plus 3), four
                   repeats back to back, and an all-held request queued behind a stalled head.
merge              One request on all four lanes in the same cycle (three merged reads), lane
                   0 before lane 1 on the same banks, and held words beside them.
line_start         14 pulses on lane 2, from 7 to 20 cycles after a line's first request,
                   while its held requests are queued behind the hog, at the head or in flight,
                   and returning. The first request's words get new data once they are read,
                   and every other pulse has a request in the same cycle. A port that kept its
                   tags would return the old data after the pulse. Lane 3's tags must survive.
core_reset         20 core resets of 8 cycles during reuse bursts on lanes 1 and 2, half of them
                   with the hog. In cycles 0 and 1 after each reset new data goes under the
                   words that the lanes read before it, and both lanes send on their first
                   credit, so a stale match returns the old data.
random             Six lines of 400 cycles on all four lanes over four shared rows, with line
                   starts at random (some in the cycle of a request) and a core reset in one
                   line. Between lines every lane gets a line start and every word read gets
                   new data. The phase fails if it saw no hold, all-held request, hit in
                   flight, merged read, stall or pulse with requests outstanding.
=================  ===========================================================================

The directed phases also check their hand counts of held words and reads against what the
scoreboard and the banks saw.

Results
-------

On the RTL of commit 1d1ea73 every phase passes in the simulator and in Verilator 5.046, with
the same figures in both. The bench's random traffic comes from its own generator, and no
expression with a random draw relies on the order or short cut of its evaluation, so both
simulators see the same traffic. The whole
run takes 1.5 s in the simulator. Verilator takes about 8 minutes to compile and 0.35 s to run.

::

   REUSE PASS tag_hit: 10 requests, 30 words, 4 held, 0 all held, 0 hits in flight, 26 reads, 0 merged, 0 stalled
   REUSE PASS in_flight: 4 requests, 12 words, 7 held, 1 all held, 7 hits in flight, 5 reads, 0 merged, 0 stalled
   REUSE PASS line_start: pulses with 27 requests queued, 3 at the head or in flight and 8 returning; 379 requests, ...
   REUSE PASS core_reset: resets cut 48 queued, 17 at the head or in flight and 10 returning requests; 325 requests, ...
   REUSE PASS random: 106 pulses, 80 with requests outstanding; 7000 requests, 21000 words, 12627 held, 1806 all held, 12062 hits in flight, 8340 reads, 32 merged, 479 stalled
   BENCH PASS texel reuse: tag_hit in_flight in_flight_queued all_held merge line_start core_reset random

Five further seeds (``+seed=1``, 7, 42, 1234 and 99999) pass as well.

To see that the bench tells a port without reuse apart, it was also run on the release 1.0 RTL
(commit b234859) with an unused ``line_start`` input added. Every phase fails there, because
the words that the scoreboard holds are read from the banks and those reads serve no bank word
that it expects. The random traffic differs between the two, since the lanes send on the
credits that come back.

================  =================================  =====================
phase             release 1.0 RTL                    reuse RTL (1d1ea73)
================  =================================  =====================
tag_hit           FAIL, 6 errors, 30 reads           PASS, 26 reads
in_flight         FAIL, 8 errors, 12 reads           PASS, 5 reads
in_flight_queued  FAIL, 10 errors                    PASS
all_held          FAIL, 20 errors                    PASS
merge             FAIL, 4 errors, 13 reads           PASS, 10 reads
line_start        FAIL, 295 errors                   PASS
core_reset        FAIL, 99 errors                    PASS
random            FAIL, 12,107 errors, 18,225 reads  PASS, 8,340 reads
================  =================================  =====================

No fault of the reuse RTL was found.

The copy that keeps its tags
----------------------------

``make sim-reuse-bad`` copies the bank field's RTL to ``build/reuse/bad/src`` and turns the
line-start term of the ports' tag clear into a constant 0, so the tags live on across a line
start. It passes only when the bench fails its line_start phase. The copy fails line_start
(105 errors) and random (207), and the first errors show the old data coming back after the
pulse::

   REUSE ERROR line_start, cycle 8261: lane 2 request 127: bank word 0 (bank 2 address 50) returned with no read of it in cycle 8258
   REUSE ERROR line_start, cycle 8261: lane 2 request 127: word 0 (read, bank 2 address 50) is 2196a5ef, expected 70ebd651
   REUSE ERROR line_start, cycle 8261: lane 2 request 127: bank word 1 (bank 3 address 50) returned with no read of it in cycle 8258

Mutants
-------

``tests/wrp_reuse_mutants.txt`` lists 14 single changes of the reuse logic in
``wrp_gather_port.sv`` and ``wrp_gather_crossbar.sv``. ``make sim-reuse-mutants`` applies each
to a copy, checks that exactly one line changed, and counts the mutant as killed when the bench
ends in BENCH FAIL. All 14 are killed, in 10 s:

========================  =====================================================  =========================================
mutant                    change                                                 failing phases
========================  =====================================================  =========================================
compare_inverted          a word matches every tag that differs                  all
compare_address_only      the tag compare leaves out the bank                    all
compare_at_line_start     a request in the cycle of a line start is compared     line_start, random
history_three_requests    the compare skips one history slot                     all but all_held
history_pointer_step      the tag slot advances by two, a history of two         tag_hit, in_flight, in_flight_queued,
                                                                                 line_start, random
source_word_swapped       a held word's source index points at the next word     all
tags_kept_by_reset        the core reset leaves the tag valid bits               core_reset, random
tags_cleared_on_entry     a line start also clears the entering request's tags   line_start, random
entry_slot_off_by_one     a queued request returns into the next history slot    in_flight_queued, line_start, random
held_mark_ignored         held words are also pending at the banks               all
held_return_at_leave      held words return at the head's leave, not its first   line_start, random
all_held_stays            an all-held head never leaves                          all but tag_hit
history_bank_words_only   the history keeps bank words only                      all_held, line_start, random
held_words_not_valid      held words return without ``gr_valid``                 all
========================  =====================================================  =========================================

Commands
--------

::

   make sim-reuse             # build/reuse/reuse.log
   make sim-reuse-bad         # build/reuse/reuse_bad.log
   make sim-reuse-mutants     # build/reuse/mutants/NAME.log
   make sim-reuse-verilator   # build/reuse/verilator/

The first three are steps of ``tests/run.sh``. The Verilator target is not, because of its
compile time.

Not checked
-----------

* The bench drives the bank field alone, so the line sequencer's ``line_start`` pulses and the
  lanes' use of the returned words are left to the top-level bench.
* Only R = 1 is covered, as in the package. The bench builds three words a request.
* The grant order is checked only in the merge phase (lane 0 before lane 1 on the same banks).
  Elsewhere a read only has to serve a bank word that returns three cycles later.
* ``wait_valid`` is checked for its value and its order, not for its cycle.
* No bank word is written during a reset, and no reset other than the core reset is applied,
  since the MCU reset does not reach the gather path.
* The random phase merged only 32 reads, because merges need two heads pending on one address
  in the same cycle.
* ``held_return_at_leave`` and ``compare_at_line_start`` are killed by line_start and random
  alone, since only there does a head with held words stall, or a request come in the cycle of
  a pulse.

Texel reuse was not kept in the second freeze (runs 020 and 022), so the bench, its bad copy,
its mutants and their make targets were taken out with the reuse logic (commits b0022f2 and
20a132f). They run on the reuse RTL of commit 1d1ea73, where these figures came from.
