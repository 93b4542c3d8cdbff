Fewer staging banks: request rules and pacing
=============================================

A lane built with two or three staging banks read each drain block into the
drain unit before it asked for it. It therefore kept one drain request per
queue and no more than the drain unit's two block buffers, and it kept one
refill request outstanding, because its refill writer, which owns a bank in
only B of every 4 cycles, could take no more than three beats sent back to
back. ``make lane-bench`` failed every case at two and three banks on
a0d10a4 (``bench_defects.rst``).

Commit c615b7b removes the read-ahead mode. A lane with fewer banks now
keeps the four-bank request rules: both blocks are requested at 8 flits, up
to 8 drain and 12 refill requests are outstanding, and a DRAIN_GO moves the
oldest block of T. Its drain reader reads the block in the 8 cycles after
the DRAIN_GO, since any 8 cycles give it each bank twice, and presents the
beats 4 cycles later than a four-bank lane. The engine is built with the
same bank count (``NIU_STAGING_BANKS``, which both partitions read), sends
DRAIN_GOs to such a lane at least 8 cycles apart, reserves its chain slots 4
cycles later, and sends it at most one refill beat in 4 cycles. With four
banks neither partition's function changes.

.. table:: ``make lane-bench``, before and after the mend

   ==================================================== ========== ========== ========== ==========
   Case and figure                                      2 banks,   2 banks,   3 banks,   3 banks,
                                                        a0d10a4    963a46a    a0d10a4    963a46a
   ==================================================== ========== ========== ========== ==========
   ``drain_pair``, drain requests (expected 2)          1          2          1          2
   ``drain_limit``, outstanding (expected 8)            2          8          2          8
   ``drain_rate``, flits per 1000 cycles (bar 250B)     249        500        300        500
   ``refill_head``, refills outstanding (expected 2B)   1          4          1          6
   ``refill_queues``, outstanding (expected 4, 8, 12)   1, 1, 1    4, 8, 12   1, 1, 1    4, 8, 12
   ``refill_rate``, flits per 1000 cycles (bar 250B)    285        500        300        500
   ``drain_retry`` and ``drain_retry_both``             no case    pass       no case    pass
   Cases passed                                         0 of 6     8 of 8     0 of 6     6 of 8
   ==================================================== ========== ========== ========== ==========

At four banks every case passes on both commits. The lane bench's engine
model now paces DRAIN_GOs, refill beats and the drain beat offset by the bank
count, and sends DRAIN_RETRY in the two new cases. ``make
lane-bench-selftest`` shows its checks failing on a model that expects the
four-bank beat offset at two banks (every case fails, every error a beat 4
cycles late), on one that expects the youngest block after a retry, and on
one that expects a longer wait after a retry.

Three banks miss the bar of 750 in both rate cases. A block of four flits
puts two of them in one of the three banks, which the drain reader and the
refill writer own once in 4 cycles, so the engine paces a three-bank lane as
it paces a two-bank one (Design Plan, Staging and rates).

The whole NIU
-------------

``make system-banks`` (on be033e7) builds the top-level testbench with the lanes and the
engine at two or three banks and runs its functional tests and the workload
and interleave rates against the bars restated for that count. The
functional tests pass at both counts. The rates do not:

.. table:: ``make system-banks``, flits per 1000 cycles

   ======================================================= ========== ==========
   Figure                                                  2 banks    3 banks
   ======================================================= ========== ==========
   ``test=workload``, ejection with every flit spilling    422        500
   ``test=workload``, reinjection of the slowest lane      348        499
   ``test=interleave``, rings 2 and 43 from memory         354, 400   500, 498
   ``test=interleave``, rings 0 and 41 from memory         350, 399   498, 499
   Bar                                                     500        750
   ======================================================= ========== ==========

At two banks T and H hold 16 slots each, and on be033e7 T did not lend. Lane 0 frees a
drained block 33 cycles after the decision of its fourth flit, so the 4
blocks of T turn over in 36 cycles at best (444 per 1000 cycles by the
Design Plan's arithmetic), and 4 blocks of H cover less than the refill round
trip of lane 0. The lane bench, whose engine model answers at once, does not
see this. Meeting 500 in the NIU needed T to lend to H at fewer banks
(section Lending at two and three banks).

Review
------

The changed plan was reviewed by a reviewer who had no part in the change
(design review, Review of the fewer-bank timing, FB1 to FB9). FB1 is the
two-bank shortfall above. FB2 to FB8 were answered in the Design Plan (the
engine's arrival map and GO spacing, the ownership rule, the spill writer's
stall, the three-bank reason, the model's refill spacing, four-bank facts
stated by bank count, and order across a DRAIN_RETRY). FB9, that nothing
checks that the lanes and the engine are built with the same bank count,
stands as a weakness, and ``make system-banks-selftest`` (run on 99155f7)
shows a whole NIU with two-bank lanes and a four-bank engine failing with
wrong payloads.

The four-bank netlists
----------------------

Removing the read-ahead code changes what synthesis maps at four banks,
although the function is the same: at 963a46a ``make synth`` gives 40,283
cells for the lane, where D30's synthesis gave 40,223, and 20,464 for the
engine, where D29's gave 20,627. The routed partitions stay D30 and D29.
Sign-off's RTL check proves their final netlists equal to this RTL: for the
lane all 680 outputs, the next state, clock and reset of all 6,401
registers and all 844 macro inputs (SO35), and for the engine all 706
outputs, the next states of all 5,044 registers and all 728 macro inputs
(SO36). SO38 and SO39 repeat both on the final testbench with the same
figures. A rebuild at this commit gives a
different netlist of the same function, which has not been laid out
(signoff/pending, row partition_rebuild).

Not checked
-----------

* No engine-level bench checks the engine's pacing alone. It is covered
  only through ``make system-banks``.
* No gate-level run, mutant or coverage check was made at two or three
  banks, and no two- or three-bank lane was synthesized or placed again.
* The lane bench drives lane 1 with an idle drain chain input.

Three banks at the restated rate
--------------------------------

At three banks a block of four flits puts two of them in one bank, which
the drain reader owns once in 4 cycles, so a lane that read one block at a
time drained and reinjected at 500 against the bar of 750. The lane now
reads two granted blocks at once, and the engine paces a three-bank lane by
ring (DRAIN_GOs of one ring 5 cycles apart, of another 8, at most 3 in any
16 cycles; refill beats of one ring 2 cycles apart, of another 6, at most 3
in any 8). All of this is generated only at three banks, and ``make
synth`` at four banks gives the lane and engine netlists of 5d66372 byte
for byte.

The first measurement read 749 in ``drain_rate``. Its span of 3,000 cycles
is not a whole number of the 16-cycle pacing period, so a lane at exactly 3
blocks in 16 cycles counted 562 or 563 blocks by the phase of the span. The
rate cases now count over 3,200 cycles, a whole number of the pacing
periods at every bank count. The change was reviewed (TB1 to TB7 in the
design review), and the review's cases became ``drain_rings`` and
``refill_rings`` with the self-test breaks ``ring`` and ``refill_ring``.

=========================== ============ ============ ============
make lane-bench, 3 banks    5d66372      2253342      96218dd
=========================== ============ ============ ============
drain_rate (bar 750)        500          749          750
refill_rate (bar 750)       500          750          750
drain_rings, refill_rings   no case      no case      4 of 4 each
Cases passed                6 of 8       7 of 8       10 of 10
=========================== ============ ============ ============

Two and four banks pass every case at every commit (500 and 1000). In the
whole NIU at three banks (``make system-banks`` on 2253342) every
functional run passes, and the rates rise from 500 and 499 to 582 and 563
with every flit spilling into lane 0 (``test=workload``), and from 498 to
500 to 564 to 654 for two lanes from memory. Interleaved ejection stays at
497, because its queues alternate and their blocks are paced as blocks of
different rings. The lane's T and H of 24 slots do not cover lane 0's chain
round trips, so the NIU misses 750 (signoff/pending, row fewer_banks).
``make system-banks`` on 35c98f9, whose RTL is that of 2253342, repeats
these figures.

Rate runs case by case
----------------------

The restated bars are also held on traffic chosen to expose each shortfall
above, in the lane bench and in the whole NIU. In the lane bench,
``drain_rings_rate`` fills queues 5 and 10 into memory by blocks of four in
turn (2,400 flits each) and then sends one flit per cycle to queues 2, 7 and
12, again by blocks of four in turn, with no queue credited. It counts the
flits that the lane takes over 3,200 cycles after 1,000. ``refill_rings_rate``
repeats that traffic, stops it, gives queues 5 and 10 127 credits each and
counts their reinjection over 3,200 cycles after 1,000. The engine model
answers every request 2 cycles after it with the pacing of the bank count,
so consecutive DRAIN_GOs and refill beats mostly go to different rings.

In the whole NIU every ring has size code 13, and the L2 model answers a
read 1 to 5 cycles after its AR handshake unless the run names a latency
(``+read_cycles``, counted to the first R beat). These runs are in the list
of ``make system-banks`` only.

.. list-table:: Whole-NIU rate runs at fewer banks
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Traffic
   * - ``test=memory_reinject +lane=N``
     - 3,200 flits of queue 9 of core N in memory, then 127 credits that
       the core returns as it takes flits, while the mesh ejects one flit
       per cycle to queue 1 of another core, which takes them directly;
       counted over 2,000 cycles. Lane 0 also runs with ``+read_cycles=8``,
       and at three banks with ``+read_cycles=11``.
   * - ``test=interleave``
     - at fewer banks, after its own parts: rings 16 and 32 from memory
       with nothing spilling, in four rounds, and every lane alone with
       every ejected flit spilling into its queues 0 to 3, counted over
       3,200 cycles
   * - ``test=two_lane_reinject +ring_size=13 +read_cycles=1``
     - queue 0 of cores 1 and 2 from memory while every ejected flit
       spills into queue 3 of core 0
   * - ``test=single_queue_reinject +ring_size=13``
     - queue 5 of core 0 spilling and reinjecting from memory at once,
       with the L2 at 1 cycle

The lane bench figures are from ``make lane-bench`` on 590cedb and the
whole-NIU figures from ``make system-banks`` on 35c98f9, all on the RTL of
2253342. Every functional check of these runs passes, and every figure
below its bar is a miss.

.. table:: Flits per 1000 cycles, against 500 at two banks and 750 at three

   ========================================================== ========== ==========
   Figure                                                     2 banks    3 banks
   ========================================================== ========== ==========
   ``drain_rings_rate``, flits taken                          500        500
   ``refill_rings_rate``, queues 5 and 10 reinjected          500        545
   ``memory_reinject``, lanes 0, 1, 2 and 3                   346, 371,  559, 612,
                                                              404, 420   661, 688
   ``memory_reinject``, lane 0 with L = 8                     305        502
   ``memory_reinject``, lane 0 with L = 11                    not run    502
   ``interleave_eject_laneN``, every lane spilling alone      500        499 to 500
   ``memory_rate_ring16`` and ``memory_rate_ring32``          366, 392   591, 619
   ``two_lane_reinject``, lanes 1 and 2                       400, 400   620, 660
   ``two_lane_reinject``, ejection                            444        666
   ``single_queue_reinject``                                  364        600
   ========================================================== ========== ==========

At four banks both lane bench cases read 1000. Two banks meet their bar in
both lane bench cases and with every lane spilling alone, and miss it in
every run that reinjects from memory. Three banks miss 750 everywhere. The
blocks of different rings go no faster than one in 8 cycles, in the lane
bench as in the NIU, and reinjection from memory falls with the lane's
distance from the engine and with the L2 latency. ``make
lane-bench-selftest`` expects both new cases to fail under the ``offset``,
``ring`` and ``refill_ring`` breaks, and they fail there on the break's own
errors. Under ``refill_ring`` at three banks ``refill_rings_rate`` reads 750
before the lane sets its error output.

The four-bank figures of the whole-NIU runs were not measured, and the
Design Plan's tables of lane bench cases and self-test breaks do not list
the two new cases.

Lending at two and three banks
------------------------------

Commit 173ca67 lets T lend half of itself to H at two and three banks as at
four. The lane bench then failed one case at two banks:

.. code-block:: text

   lane-bench: banks 2 refill_head: refill requests outstanding as the head region frees = 6, expected 4, FAIL

The case expected one refill request for each committed block up to the 2B
blocks of H. While T lends, the refill writer goes on from the end of H into
the B blocks of the lent half, so the lane keeps up to 3B requests
outstanding, and never more than 12 (Design Plan, Lending of the tail region
and Refill). ``refill_head`` now works out whether T lends once the queue
gets its credits, from the flits accepted and the blocks drained, and
expects the committed blocks up to 3B with a loan and 2B without, at most 12.
In this case T lends at every bank count. The queue has 6 committed blocks,
so the loan shows only at two banks, where it reads 6 against 6. At three and
four banks the count stays 6.

No other case expects a count that the loan changes. ``drain_pair``,
``drain_limit``, ``drain_rate`` and ``refill_queues`` give no core credit, so
T never gets the credit it needs to lend. The other cases check order, ring
changes, retries or rates, which do not depend on the size of H.
``refill_rings`` still holds its refills until min(12, 4B) are requested,
which holds whether or not each queue's T lends. The comments in the
top-level testbench and in ``scripts/system_banks.sh`` now give the real
reason why the lending runs are left out at fewer banks: they count blocks
and slots at four-bank sizes.

The lane bench figures before are from ``make lane-bench`` on 590cedb and
after from ``make lane-bench`` on f65d464. The whole-NIU figures before are
from ``make system-banks`` on 35c98f9, and after from ``make
system-banks`` on 3917d29, whose sources for this bench are those of
f65d464. The two-bank ``test=workload`` and ``test=interleave`` figures on
35c98f9 were not recorded above, so they were measured again on that commit
with the same script (they repeat be033e7's). Where the earlier record
gives only a range, the range is shown.

.. table:: Flits per 1000 cycles, before and after the loan, against 500 at two banks and 750 at three

   ========================================================== ========== ========== ========== ==========
   Figure                                                     2 banks,   2 banks,   3 banks,   3 banks,
                                                              before     after      before     after
   ========================================================== ========== ========== ========== ==========
   lane bench ``drain_rate``                                  500        500        750        750
   lane bench ``refill_rate``                                 500        500        750        750
   lane bench ``drain_rings_rate``                            500        500        500        500
   lane bench ``refill_rings_rate``                           500        500        545        500
   ``test=workload``, ejection                                422        400        582        549
   ``test=workload``, reinjection of the slowest lane         348        500        563        750
   ``test=interleave``, ejection                              497        497        497        497
   ``test=interleave``, reinjection                           500        500        500        499
   ``memory_rate_ring2`` and ``memory_rate_ring43``           354, 400   500, 500   564 to 654 750, 750
   ``memory_rate_ring0`` and ``memory_rate_ring41``           350, 399   500, 500   564 to 654 750, 750
   ``memory_rate_ring16`` and ``memory_rate_ring32``          366, 392   500, 500   591, 619   750, 750
   ``interleave_eject_laneN``, lanes 0 to 3                   500 each   500 each   499 to 500 500 each
   ``memory_reinject``, lanes 0, 1, 2 and 3                   346, 371,  500 each   559, 612,  750 each
                                                              404, 420              661, 688
   ``memory_reinject``, lane 0 with L = 8                     305        461        502        750
   ``memory_reinject``, lane 0 with L = 11                    not run    not run    502        691
   ``two_lane_reinject``, lanes 1 and 2                       400, 400   500, 500   620, 660   750, 750
   ``two_lane_reinject``, ejection                            444        444        666        666
   ``single_queue_reinject``                                  364        364        600        600
   ========================================================== ========== ========== ========== ==========

``bypass_latency_cycles`` reads 4 against 5 in every ``test=workload`` run.
At four banks the lane bench reads 1000 in all four rate cases, as before.

These figures still miss their bars:

* Two banks: ``test=workload`` ejection 400, interleaved ejection 497, lane
  0 from memory with L = 8 at 461, ejection beside two lanes from memory at
  444, and one queue spilling and reinjecting at 364.
* Three banks: ``test=workload`` ejection 549, interleaved ejection 497 and
  reinjection 499, every lane spilling alone at 500, lane 0 from memory with
  L = 11 at 691, ejection beside two lanes from memory at 666, one queue
  spilling and reinjecting at 600, and the lane bench's
  ``drain_rings_rate`` and ``refill_rings_rate`` at 500.

The misses of ejection and of a single queue are those that the Design Plan
derives in Staging and rates (T keeps its own 8B slots while it spills, and
blocks of different rings go at one in 8 cycles at three banks). The lane
bench's ``refill_rings_rate`` at three banks fell from 545 to 500, the rate
that the Design Plan gives for refills that alternate between queues. The
cause of the earlier 545 was not analysed.

Every functional run passes. ``make lane-bench`` on f65d464 passes every
case at two and four banks and every case but ``drain_rings_rate`` and
``refill_rings_rate`` at three. In ``make system-banks`` on 3917d29 every
run at both counts ends without an error other than a rate bar, and
``test=ordering``, ``axi``, ``ring_full``, ``core_reset``, ``cfg_reset``,
``reg_sweep``, ``credits``, ``transmit`` and ``random`` with seeds 1 to 4
pass. ``make lane-bench-selftest`` on f65d464 passes, each break failing
exactly its own cases on its own errors. ``make system-banks-selftest`` on
f65d464 passes: two-bank lanes beside a four-bank engine fail
``test=ring_full`` and ``test=random,seed=1`` with wrong payloads.

No run checks the counts of blocks and laps of a loan at two or three banks,
because the lending runs of the top-level testbench keep their four-bank
sizes.

Bank order at three banks
-------------------------

After the loan, a three-bank lane still drained and refilled blocks of
different queues at one in 8 cycles. The engine model of the lane bench was
given a monitor of every DRAIN_GO and refill beat (in a copy of the bench,
not committed), and ``drain_rings_rate`` and ``refill_rings_rate`` on
111a038 showed where the cycles went:

.. code-block:: text

   drain_rings_rate  400 DRAIN_GOs in 3,200 cycles, gaps of 8 cycles: 399, each a change of ring
   refill_rings_rate 800 beats in 3,200 cycles, gaps of 2 cycles: 400 (within a block), 6 cycles: 399 (change of ring)

Every change of ring cost the one-block spacing, because the engine could
not know in which bank the next block starts. A block of four flits holds two
flits of the bank of its first slot, so blocks that all start in one bank
cannot go faster than one in 8 cycles.

Commit 9700d0c makes the lane keep its drain requests, and its refill
requests, in bank order: each block starts in the bank after the first bank
of the block requested before it, as the next block of one queue does. A
queue whose next block does not fit waits, and a block out of order is
requested only when nothing of its kind is outstanding and the last DRAIN_GO
or beat came in at least 8 cycles before, as is the first drain request after
a DRAIN_RETRY. The engine then paces a three-bank lane as it paced one ring,
DRAIN_GOs 5 cycles apart and at most 3 in 16 cycles, refill beats 2 cycles
apart and at most 3 in 8, and it spaces the 7 DRAIN_GOs that follow a
DRAIN_RETRY by 8 cycles, because those can move blocks of the retried queue
out of order. The Design Plan states the rules in Drain and Refill and the
bounds in Staging and rates. All of it is generated only at three banks.
The same monitor on the RTL of 9700d0c then read:

.. code-block:: text

   drain_rings_rate  600 DRAIN_GOs in 3,200 cycles, gaps of 5 cycles: 400, 6 cycles: 199
   refill_rings_rate 1200 beats in 3,200 cycles, gaps of 2 cycles: 800, 4 cycles: 399

The lane bench's engine model follows the new rule. Its self-test breaks
``ring`` and ``refill_ring``, which paced every ring as one, no longer break
a rule, so they are replaced by ``go_window`` and ``beat_window``, which drop
the limits of 3 DRAIN_GOs in 16 cycles and 3 beats in 8. In ``refill_rings``
at three banks the bank order lets the lane change queue once in every three
blocks, so the case now expects a third of the blocks after a beat of the
other ring there, and half at two and four banks as before.

The figures before are from ``make lane-bench`` on f65d464 and ``make
system-banks`` on 3917d29, whose sources for both benches are those of
111a038, and the figures after are from ``make lane-bench`` and ``make
system-banks`` on 9700d0c. Two banks do not change, because every part of
the mend is generated only at three banks.

.. table:: Flits per 1000 cycles, before and after the bank order, against 500 at two banks and 750 at three

   ========================================================== ========== ========== ========== ==========
   Figure                                                     2 banks,   2 banks,   3 banks,   3 banks,
                                                              before     after      before     after
   ========================================================== ========== ========== ========== ==========
   lane bench ``drain_rings_rate``                            500        500        500        750
   lane bench ``refill_rings_rate``                           500        500        500        750
   ``test=workload``, ejection                                400        400        549        500
   ``test=workload``, reinjection of the slowest lane         500        500        750        750
   ``test=interleave``, ejection                              497        497        497        749
   ``test=interleave``, reinjection                           500        500        499        750
   ``interleave_eject_laneN``, lanes 0 to 3                   500 each   500 each   500 each   750 each
   ``memory_reinject``, lanes 0 to 3                          500 each   500 each   750 each   750 each
   ``memory_reinject``, lane 0 with L = 8                     461        461        750        750
   ``memory_reinject``, lane 0 with L = 11                    not run    not run    691        691
   ``two_lane_reinject``, lanes 1 and 2                       500, 500   500, 500   750, 750   750, 750
   ``two_lane_reinject``, ejection                            444        444        666        666
   ``single_queue_reinject``                                  364        364        600        600
   ========================================================== ========== ========== ========== ==========

The ejection of ``test=workload`` at three banks fell from 549 to 500. A
monitor of lane 0 on 9700d0c shows six DRAIN_GOs at gaps of 5, 5, 6, 5 and 5
cycles and then a pause of 22, so six blocks take 48 cycles, against a less
regular pattern on 111a038. In the pause the nominee check holds the next
drain request of queue 3 for up to 10 cycles, because a flit of the block is
still pending in SW, and SW writes the lowest-numbered entry of a bank
first, so that flit waits behind younger ones of its bank. The refill beats
of queue 9 now come at gaps of 2, 3 and 3 cycles where they came at 2, 2 and
4, which changes the banks that SW finds open. A trial in which SW
writes the oldest flit of a bank first at fewer banks read 600 at three banks
and left every two-bank figure as it was (``test=workload``,
``two_lane_reinject``, ``interleave`` and ``single_queue_reinject``, with
every functional run of the list passing). It is not committed, because its
extra generate block moves the numbering of Yosys's internal names in the
four-bank lane netlist, which must stay byte-identical, even though the
four-bank logic does not change.

These figures still miss their bars:

* Interleaved ejection, 497 at two banks and 749 at three. A monitor on
  9700d0c at two banks shows lane 0 getting a DRAIN_GO every 8 cycles for
  the whole span of 2,000 cycles, 250 of 250, which is the drain reader's
  own limit, with 997 spill decisions and 994 flits accepted at the mesh
  port. The shortfall is what the lane and the top hold at the ends of the
  span, and no pacing can go above B/4, the share of the banks that the
  drain reader owns.
* Ejection of one queue into lane 0 (``test=workload`` and
  ``two_lane_reinject``). T keeps its own 8B slots while it spills, and it
  cannot lend while its core takes nothing. At two banks the
  DRAIN_GOs to lane 0 in ``two_lane_reinject`` come at gaps of 8, 8, 8 and
  12 cycles, 36 cycles for the 4 blocks of T (444), and in
  ``test=workload`` at 8, 8, 8 and 16 (400), as the Design Plan derives in
  Staging and rates. Meeting the bar needs T to grow past 8B slots while it
  spills, or a drain round trip of at most 29 cycles for lane 0, and the
  drain reader's limit of B/4 would still leave no margin. Neither was
  attempted.
* ``single_queue_reinject``. A queue that spills and reinjects at once needs
  about 24 slots for each of T and H at two banks, where it owns 32 in all
  (Design Plan, Staging and rates). Only more staging per queue, that is
  more or larger banks, would meet it.
* ``memory_reinject`` of lane 0 with L = 8 at two banks and L = 11 at three.
  H holds at most 12B slots with the loan, which covers lane 0's refill
  round trip of 35 + L cycles only for an L2 that answers within about 5
  and 8 cycles. A larger H would take T's own half, and a spill into that
  queue would then stop the lane input until the lap closes.

``make lane-bench`` on 9700d0c passes every case at two, three and four
banks, and ``make lane-bench-selftest`` passes, each break failing exactly
its own cases. In ``make system-banks`` on 9700d0c every run at both counts
ends without an error other than a rate bar, so the target fails only on
the misses above. ``make whitebox`` passes its 28 runs with the two misses
listed in signoff/pending, ``make system-banks-selftest`` passes (two-bank
lanes beside a four-bank engine fail with wrong payloads), and sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` groups pass for the
lane, the engine and the top (the function runs of ``make ci``, ``lock``
not applicable). ``make synth`` on 9700d0c gives lane, engine and top
netlists byte-identical to the four-bank references.

The change of pacing was not put to a design review, and the review record
still describes the pacing by ring that it replaces. No gate-level run,
mutant or coverage check was made at three banks, the three-bank lane and
engine were not synthesized, and only ``make system-banks`` checks the
engine's new pacing.

Refill landing by halves
------------------------

Lane 0 reinjecting from memory with a slow L2 read 461 against 500 at two
banks with the L2 answering after 8 cycles, and 691 against 750 at three
banks after 11 (make system-banks on 9700d0c, whose RTL is that of
69773a0). A monitor of lane 0's refills of queue 9, added to a copy of the
top-level testbench and not committed, timed every block from the pick that
freed its slots to the pick of its first new flit. On 69773a0 at two banks
with L = 8 the blocks read alike:

.. code-block:: text

   free->issue 1 out 2 eng 7 push 5 ar 2 r 8 ebeat 6 lbeat 4 acc1 4 land 5 pick 1 | rt 44

Each field counts the cycles from the step before it, the first from the
pick that freed the block. The steps are the request, lane 0's drain
output register, the engine's pin register, the AR queue, the AXI
handshake, the first R beat, the engine's refill output register, lane 0's
refill input register, the second beat there, the landing and the pick,
and rt counts from the request to the pick. The round trip of 43
to 44 cycles is longer than the 41 that H of 24 slots covers. Ten of those
cycles come after the first beat reaches lane 0. The block landed only
once both beats were written, the second beat comes 4 cycles after the
first at two banks, and the landing check counted a flit as written only
in the cycle after RW wrote it.

Commit 04815a0 releases a block by halves with fewer banks. Its first two
flits can be picked once the first beat is in and RW holds neither of
them, and RW reports an entry as empty in the cycle in which it writes
it. RW's tags then name the beat and two bits of the block's place in
request order, and RW prefers the half that becomes readable next. Every
change stands inside a select on the bank count, so four banks elaborate
exactly the logic they had. The same monitor on 04815a0:

.. code-block:: text

   free->issue 1 out 2 eng 7 push 5 ar 2 r 8 ebeat 6 lbeat 4 acc1 4 land 4 pick -2 | rt 40

The first flit is now picked 2 cycles before the block lands, and the
round trip of 39 to 40 cycles fits. The early landing alone, with the
landing check still on the registered entries, changed nothing, because
the first beat's flits were written in the cycle in which the second beat
came in, so the check never saw the first half written on its own.

Three banks did not move, 691 with L = 11 on both commits. The monitor on
04815a0 reads:

.. code-block:: text

   free->issue 1 out 2 eng 7 push 5 ar 2 r 11 ebeat 6 lbeat 4 acc1 2 land 6 pick 2 | rt 47

The engine sends a three-bank lane at most 3 beats in any 8 cycles, the
sequencer's own rate, so the sequencer follows the beats and picks a
block's first flit about 10 cycles after its first beat. A cycle trace
shows it reading at 3 flits in 4 cycles for about 45 cycles and then
waiting 4 cycles for the second half of a block whose beats came 4 cycles
apart, after which it waits for the bank of its next slot. Two further
trials were made on the monitored copy and are not committed:

* The refill request issued in the cycle of the pick that frees its block,
  with the queue picked for refill two picks ahead, changed no figure at
  either count, because the beats then waited the saved cycle in the
  engine's pacing. The four-bank lane netlist stayed byte-identical. It was
  left out because it gained nothing.
* With that request also sent straight to the drain output register when
  the request register is empty and the chain slot is free, three banks
  read 750 with L = 9, 10 and 11 and 691 with L = 12, two banks 500 with L
  = 8 to 11, and one queue spilling and reinjecting 416 and 600, with every
  functional run of the list of ``make system-banks`` passing at both
  counts. The bypass needs two new outputs of the lane's control unit. With
  them ``make synth`` at four banks gives 40,014 cells against the
  reference's 40,283, also with both
  outputs tied to 0 at four banks and left unconnected in the lane, so the
  four-bank netlist is no longer byte-identical. It was left out.

The figures before are from ``make system-banks`` on 9700d0c and after
from ``make system-banks`` on 04815a0. Every figure of that run not shown
here is unchanged.

.. table:: Flits per 1000 cycles, before and after the landing by halves, against 500 at two banks and 750 at three

   ========================================================== ========== ========== ========== ==========
   Figure                                                     2 banks,   2 banks,   3 banks,   3 banks,
                                                              9700d0c    04815a0    9700d0c    04815a0
   ========================================================== ========== ========== ========== ==========
   ``memory_reinject``, lane 0 with L = 8                     461        500        750        750
   ``memory_reinject``, lane 0 with L = 11                    not run    not run    691        691
   ``single_queue_reinject``                                  364        400        600        600
   ``test=workload``, ejection                                400        400        500        545
   ``two_lane_reinject``, ejection                            444        444        666        666
   ``test=interleave``, ejection                              497        497        749        749
   ========================================================== ========== ========== ========== ==========

The monitored copy ran ``test=memory_reinject +lane=0`` with each L2
latency on the RTL of 69773a0 and of 04815a0. L = 5 and 6 read 500 at two
banks on both.

.. table:: Lane 0 from memory in the monitored copy, flits per 1000 cycles, by L

   ======================== ====== ====== ====== ====== ====== ======
   RTL and bank count       L = 7  L = 8  L = 9  L = 10 L = 11 L = 12
   ======================== ====== ====== ====== ====== ====== ======
   69773a0, 2 banks         461    461    461    461    428    428
   04815a0, 2 banks         500    500    500    480    461    461
   69773a0, 3 banks         750    750    750    720    691    691
   04815a0, 3 banks         750    750    750    720    691    691
   ======================== ====== ====== ====== ====== ====== ======

The ejection of ``test=workload`` at three banks rose from 500 to 545. Its
queue 9 reinjects from memory beside the spilling queue 3, so the refill
writer's flits now meet the spill writer in other cycles. The cause was
not analysed further.

These figures still miss their bars:

* Lane 0 from memory with L = 11 at three banks, 691. The loop needs about
  2 cycles less, which only the lane's request register, the chains, the
  engine or the top could give, and the trial above that took a cycle from
  the request register moved the four-bank lane netlist.
* ``single_queue_reinject``, 400 and 600. T and H of one queue together
  need about 67r + 3 slots at two banks and 68r + 3 at three, against 32
  and 48, which allows about 430 and 660 at best, whatever their division
  (Design Plan, Staging and rates).
* The misses on the spill side stand as before: ``test=workload`` ejection
  400 and 545, ``two_lane_reinject`` ejection 444 and 666, and interleaved
  ejection 497 and 749.

``make lane-bench`` on 04815a0 passes every case at two, three and four
banks, and ``make lane-bench-selftest`` passes, each break failing its own
cases on its own check. In ``make system-banks`` on 04815a0 every run at
both counts ends without an error other than a rate bar, so the target
fails only on the misses above. ``make system-banks-selftest`` passes
(two-bank lanes beside a four-bank engine fail with wrong payloads), and
``make whitebox`` passes its 28 runs with the two misses listed in
signoff/pending. Sign-off's ``design``, ``bench``, ``coverage`` and
``mutants`` groups pass for the lane, the engine and the top (the function
runs of ``make ci``, ``lock`` not applicable), and ``make synth`` gives
lane, engine and top netlists byte-identical to the four-bank references.

The landing by halves was not put to a design review. No run checks the
halves or the two-bit tags directly. The runs of ``make system-banks``
check the order and payload of every flit and the lanes' error outputs,
which a beat without room in RW would set. No gate-level run, mutant or coverage
check was made at two or three banks, and no two- or three-bank lane was
synthesized.

Fast drain of an idle lane
--------------------------

With fewer banks a lane drained at B/4 even when it did nothing else. In
``test=interleave`` lane 0 only spills, and in ``test=two_lane_reinject``
it only spills into queue 3, so its refill writer and reinjection reader
sit idle, yet the engine paced its DRAIN_GOs for the drain reader's own
bank slots. The engine model of the lane bench was given a monitor of the
gaps between DRAIN_GOs (in a copy of the bench, not committed), and
``drain_rate`` over its span of 3,200 cycles read:

.. code-block:: text

   7278a23, 2 banks  400 DRAIN_GOs, gap 8: 399
   7278a23, 3 banks  600 DRAIN_GOs, gap 5: 399, gap 6: 200
   c4e9183, 2 banks  600 DRAIN_GOs, gap 5: 399, gap 6: 200
   c4e9183, 3 banks  640 DRAIN_GOs, gap 5: 639

On 7278a23 every DRAIN_GO came at the own-slot spacing, and in the whole
NIU the interleaved ejection got 250 of 250 possible DRAIN_GOs at two banks
(the monitor of the previous section), so it could not rise above the bar.

Commit c4e9183 lets the drain reader of a lane with fewer banks also read
in the refill writer's bank slots when the writer has nothing to write,
which gives it 3 reads in 4 cycles with two banks and one in every cycle
with three. The engine knows when the writer is idle, because it sends the
refill beats: a lane is idle while it has no refill read issued and not
yet delivered and its last beat was granted 8 or more cycles earlier. A
DRAIN_GO chosen then is fast. With two banks fast DRAIN_GOs follow each
other after 5 cycles with at most 3 in 16 cycles, and with three they
follow after 5 cycles without that limit. For the 6 cycles after a fast
DRAIN_GO the engine keeps the lane's refill beats from the reorder buffer's
read port, so no beat reaches the writer before the reader is done. The
two-bank lane now uses the two-block reader of three banks and its
tracking in the control unit, and at two banks the reader takes the older
block first in either bank, because taking its own bank first starves the
front block. The read bound of g+8 was checked by an enumeration of the
reader's states under every spacing, phase and first bank that the rules
allow (Design Plan, Staging and rates), not by a run. Everything new is
elaborated only at fewer banks, the one port added between the lane's
staging and drain units is left unread at four banks, the one input added
to the engine's drain unit is tied to 0 there, and ``make synth`` on c4e9183 gives lane, engine and top
netlists byte-identical to the four-bank references. Two earlier forms of
the engine change, with the refill counts and the hold inside the drain
unit on three new ports, or with the hold on a new port of the refill
unit, changed the four-bank engine netlist although the four-bank logic
was the same, and were dropped.

The engine model of the lane bench follows the new rule and checks it: a
DRAIN_GO faster than a busy lane allows while the lane is not idle, and a
refill beat within 8 cycles of a fast DRAIN_GO, are errors. ``make
lane-bench-selftest`` on c4e9183 shows both checks failing under the new
breaks ``idle`` and ``refill_hold`` at two and three banks, and the lane's
error output under ``fast_window`` at two banks. ``go_window`` now fails
only the three cases that drain while the lane refills, since an idle
three-bank lane may take GOs without the limit, and ``beat_window`` also
fails ``drain_limit``, whose refills at the end of the case now meet the
unlimited beats.

The figures before are from ``make system-banks`` and ``make lane-bench``
on 9700d0c (the previous section), whose RTL is that of 69773a0 and
7278a23, and after from ``make system-banks`` and ``make lane-bench`` on
c4e9183.

.. table:: Flits per 1000 cycles, before and after the fast drain, against 500 at two banks and 750 at three

   ========================================================== ========== ========== ========== ==========
   Figure                                                     2 banks,   2 banks,   3 banks,   3 banks,
                                                              before     after      before     after
   ========================================================== ========== ========== ========== ==========
   lane bench ``drain_rate``                                  500        750        750        800
   lane bench ``drain_rings_rate``                            500        750        750        800
   lane bench ``refill_rate``, ``refill_rings_rate``          500, 500   500, 500   750, 750   750, 750
   ``test=interleave``, ejection                              497        746        749        800
   ``test=interleave``, reinjection                           500        500        750        750
   ``interleave_eject_laneN``, lanes 0 to 3                   500 each   750 each   750 each   799 to 800
   ``two_lane_reinject``, ejection                            444        471        666        750
   ``two_lane_reinject``, lanes 1 and 2                       500, 500   500, 500   750, 750   750, 750
   ``test=workload``, ejection                                400        400        500        500
   ``test=workload``, reinjection of the slowest lane         500        500        750        750
   ``memory_reinject``, lanes 0 to 3                          500 each   500 each   750 each   750 each
   ``memory_reinject``, lane 0 with L = 8                     461        461        750        750
   ``memory_reinject``, lane 0 with L = 11                    not run    not run    691        691
   ``single_queue_reinject``                                  364        364        600        600
   ========================================================== ========== ========== ========== ==========

These figures still miss their bars:

* ``two_lane_reinject`` ejection at two banks, 471, and at three banks
  exactly 750, no margin. With the reads of an idle lane T of 8B slots turns
  over in 32 to 34 cycles in lane 0, which is B/4 at best, so a queue
  spilling alone needs T to grow past its own slots (Design Plan, Staging
  and rates).
* ``test=workload`` ejection, 400 and 500. Queue 9 of lane 0 refills all
  through the span, so lane 0 is never idle and keeps the pacing of a busy
  lane.
* ``single_queue_reinject`` (364 and 600) and ``memory_reinject`` of lane 0
  with L = 8 at two banks (461) and L = 11 at three (691), for the reasons
  given above. Both refill, so the fast drain does not apply.

``make lane-bench`` on c4e9183 passes every case at two, three and four
banks and ``make lane-bench-selftest`` passes, each break failing exactly
its own cases. In ``make system-banks`` on c4e9183 every run at both counts
ends without an error other than a rate bar, so the target fails only on
the misses above. ``make system-banks-selftest`` passes (two-bank lanes
beside a four-bank engine fail with wrong payloads), ``make whitebox``
passes its 28 runs with the two misses listed in signoff/pending, and
sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` groups pass
for the lane, the engine and the top (the function runs of ``make ci``,
``lock`` not applicable), all on c4e9183. ``make synth`` on c4e9183 gives
lane, engine and top netlists byte-identical to the four-bank references.

``make synth`` with ``STAGING_BANKS`` of 2 and 3 on c4e9183 maps the lane
to 38,725 and 42,973 cells and the engine to 20,859 and 21,065, with no
problem found by the synthesis check, and no timing was run on them.

The change of pacing was not put to a design review. No gate-level run,
mutant or coverage check was made at two or three banks, and the read
bound rests on the enumeration and the benches, not on a formal proof of
the RTL.

Loan of the head region and the spill writer's order
====================================================

With two banks a queue that spills into lane 0 while its core takes nothing
turned its T of 16 slots over in about 36 cycles, which is 444 flits per
1,000 cycles, because T keeps its own 8B slots while it spills. Its H stands
empty in that case, so commit 6329b59 lets T borrow the lower half of H
(Design Plan, Loan of the head region). T then runs as a ring of 24 slots
in three parts that rotate through the two halves of T and the lower half
of H. Commit b4eebd0 moves the loan's ring and word arithmetic into
functions of their own that only two banks elaborate, so that the text
that four banks elaborate is as before.

At three banks the last flit of a block could wait in the spill writer
behind younger flits of its bank, because the writer took the
lowest-numbered entry, and the nominee check then held the block's drain
request. Commit 6276b87 makes a writer with fewer banks take the oldest
entry of its bank first.

The three changes were made beside the refill landing by halves and the
fast drain of an idle lane, and merged with them in 1a673e6, where the two
generate blocks that both branches added to the same place in the control
unit were kept one after the other. The figures below come from ``make
system-banks`` on 7278a23 (none of these changes), on b4eebd0 (the loan and
the writer's order alone) and on 1a673e6 (all of them).

.. table:: Flits per 1000 cycles by ``make system-banks``, against 500 at two banks and 750 at three

   ========================================== ======= ======= ======= ======= ======= =======
   Figure                                     2 banks 2 banks 2 banks 3 banks 3 banks 3 banks
                                              7278a23 b4eebd0 1a673e6 7278a23 b4eebd0 1a673e6
   ========================================== ======= ======= ======= ======= ======= =======
   ``test=workload``, ejection                400     500     500     500     600     600
   ``test=workload``, reinjection             500     500     500     750     750     750
   ``test=interleave``, ejection              497     497     750     749     749     800
   ``test=interleave``, reinjection           500     500     500     750     750     750
   ``memory_reinject``, lanes 0 to 3          500     500     500     750     750     750
   ``memory_reinject``, lane 0 with L = 8     461     461     500     750     750     750
   ``memory_reinject``, lane 0 with L = 11    not run not run not run 691     691     691
   ``two_lane_reinject``, ejection            444     500     700     666     666     749
   ``two_lane_reinject``, lanes 1 and 2       500     500     500     750     750     750
   ``single_queue_reinject``                  364     364     400     600     600     600
   ========================================== ======= ======= ======= ======= ======= =======

On 1a673e6 every functional run passes at both counts, ``make lane-bench``
passes every case at two, three and four banks, and ``make
lane-bench-selftest``, ``make system-banks-selftest`` and ``make whitebox``
with its self-test pass (28 runs, the two misses of signoff/pending
listed). Sign-off's ``design``, ``bench``, ``coverage`` and ``mutants``
groups pass for the lane, the engine and the top, with ``lock`` not
applicable in that checkout. ``make synth`` gives lane, engine and top
netlists byte-identical to those of 7278a23.

At two banks only ``single_queue_reinject`` misses its bar, 400 against
500. At three banks ``test=workload`` ejection reads 600, ``two_lane_reinject``
ejection 749, ``single_queue_reinject`` 600 and lane 0 with L = 11 691,
against 750.
