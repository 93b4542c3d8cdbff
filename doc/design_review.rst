============================
Accentor-NIU Design Review
============================

The plan was reviewed before design work started, and the fixed plan was
reviewed a second time. The reviewers worked concrete cases through the
design and reported the faults that they could show. Each finding was
answered in the Accentor-NIU Design Plan and the Accentor-NIU Interface
Specification as its row says. The last column names the testbench run, flow
run or model that covers it. Results are recorded with those runs, not here.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - With the core port busy, a flit of a queue takes its last credit and
       waits behind 20 direct flits in the ejection queue. The next flit of
       the queue spills, a credit returns, and reinjection delivers the later
       flit first.
     - high
     - Each lane counts the direct flits of each queue that are admitted and
       not yet delivered, and reinjects a queue only while that count is 0.
       Direct and reinjected flits are served in turn when both are ready,
       but a flit reinjected from staging is ready only when its bank comes
       round, so reinjection can get as little as one cycle in five while
       direct flits wait. Neither waits without bound.
     - ``test=ordering``, Murphi pipeline model (variant without the direct
       count)
   * - DR2
     - The spilled count is decremented when refill data land in staging. It
       reaches 0 while refilled flits still wait, and a new direct flit
       overtakes them. A queue spilled only to staging never leaves spill
       mode and loses the bypass.
     - high
     - A flit counts as spilled until reinjection writes it into the receive
       output register. The count is wide enough never to wrap.
     - ``test=ordering``, Murphi message model (variant with the early
       decrement)
   * - DR3
     - Every store on the spill path is exactly payload wide, so the
       last-flit marker of a spilled message is lost.
     - high
     - The receive side moves flits, not messages. The router delivers a
       message back to back, so per-queue order keeps it whole, and framing
       travels in the payload. The ejection and receive ports carry no last
       marker.
     - ``test=ordering`` (messages of 1, 2 and 3 flits into a full core
       queue)
   * - DR4
     - A refill read is issued to ring words whose drain write has not been
       answered yet. An L2 that serves the read first returns stale data,
       which are reinjected.
     - high
     - Refill reads only blocks whose write response has returned. Ring space
       is freed for drain only after the read has completed.
     - ``test=axi``
   * - DR5
     - A flit through memory costs four staging accesses. A refill beat that
       takes two banks in one cycle collides with spill and reinjection, and
       both rates fall below one flit per cycle.
     - medium
     - Each requester moves one flit per cycle and owns one bank per cycle by
       a rotating schedule. Drain and refill beats take two cycles in the
       lane.
     - ``test=workload`` (``eject_flits_per_kcycle``,
       ``reinject_flits_per_kcycle``)
   * - DR6
     - A queue's ring fills and then staging fills. Refill needs staging
       space, drain needs ring space, and the ring's head moves only on
       refill, so the cluster deadlocks.
     - high
     - Refill space that spills can never take, now a head region owned by
       each queue (SR1). A full ring stalls ejection for the cluster, and
       software sizes each ring for its queue's backlog.
     - ``test=ring_full``, Murphi message model (variant in which refills
       take tail space)
   * - DR7
     - Head and tail live in the descriptor macro, which reset cannot clear.
       After reset the first spill drains to a stale address or queues behind
       stale blocks.
     - high
     - A valid bit per ring in flops, cleared by ``core_rst_n`` and set by a
       descriptor write. Spills of an invalid ring stay in staging.
       ``core_rst_n`` discards ring contents and configuration.
     - ``test=core_reset``, gate-level runs from random and all-ones starts
   * - DR8
     - The router keeps credits from its own reset and sends one cycle before
       the NIU leaves reset. The flit is lost and the router is a credit short
       for good. A reset in mid-burst leaves the L2 waiting for write data.
     - high
     - Every credit count resets to 0, and receivers grant only after every
       level behind the port reports reset done. The L2's AXI port shares
       ``core_rst_n``.
     - ``test=core_reset``, ``test=credits``
   * - DR9
     - The core side answers a read and resets before the front end samples
       the acknowledge, so the read returns 0 without error. A short core
       reset ends before the request falls, and the access runs twice.
     - high
     - The core reset state is synchronized into ``cfg_clk``, and an access
       during or across a core reset ends with ``reg_error`` and no effect.
       After reset the core side waits for the request to fall.
       ``core_rst_n`` lasts at least 32 ``core_clk`` and 3 ``cfg_clk``
       cycles.
     - ``test=reg_sweep``
   * - DR10
     - Four 68 um lanes, a 37 um engine and six 12 um channels make a die
       381 um wide and 190.5 um tall, which leaves 18.5 um for two strips
       planned at 12 um. The north strip's wires do not fit in 9.25 um.
     - high
     - Partitions 170 um tall with the banks flush with their edges, a die of
       about 388 x 194 um with 12 um strips, recomputed from the synthesized
       areas. Refill requests ride the drain chain and the configuration bus
       is narrow. If the top's global route overflows, the refill bus becomes
       a chain through the lanes.
     - CI floorplan check (aspect ratio, channel widths), global route of the
       top on the partition abstracts
   * - DR11
     - 280 ps to the partition pin and 300 ps inside give 580 ps, or 609 ps
       with the 5% late derate. Balancing partition pins leaves a 250 ps
       engine tree 50 ps from a 300 ps lane tree.
     - high
     - Nominal insertion within 570 ps (planned 270 ps plus 280 ps).
       Insertion is measured under the late derate and skew under one
       derate. Each partition's branch is padded to the common target less
       its own latency.
     - the project's flat timing script at SS and FF
   * - DR12
     - RTL frozen at -52 ps against 1041.6 ps is about -94 ps at 1000 ps.
       Closing the base spends the changes that B0 needs, and one 256-bit bus
       near critical takes 512 of a lane's 600.
     - medium
     - Every level is implemented against 1000 ps and the base signed off at
       1041.6 ps. RTL freezes within 5% of 1000 ps placed. The base keeps
       SLVT at or below 22%.
     - STA of each routed base database with the B0 constraints, counting
       the cells to change against 3%, and the SLVT share
   * - DR13
     - An overshoot of about 2% at four banks makes the sizing rule select
       three banks. These cap the staging streams at 750 flits per 1,000
       cycles, below the four-bank bars, and change the macro count.
     - medium
     - The counted figure is the placed total without fill and taps, and
       the arithmetic is recorded. Every legal count then missed the estimate
       by far (196,000 cells with four banks, 184,000 with two), so the rule
       was replaced: B is fixed at 4 by the 29 macros and the four-bank
       rates, and the planned sizes are corrected to the placed counts,
       never padded or cut.
     - first synthesis and placement record, ``test=workload`` figures read
       against the bars of the selected count

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SR1
     - The 16 queues of a lane share one refill reserve. A queue that its
       core does not serve refills until the reserve is full, and the queue
       that the core waits for can no longer refill, so the cluster
       deadlocks.
     - high
     - Fixed. Each queue owns its head region, which is its refill reserve,
       so a blocked queue holds only its own space.
     - Murphi message model (variant with one shared reserve),
       ``test=ring_full``
   * - SR2
     - When spilled queues interleave, consecutive flits fall in arbitrary
       banks, and the rotating schedule cannot give the spill writer one flit
       per cycle.
     - medium
     - Queue slots are striped over the banks, the spill writer holds up to
       four pending flits and writes them out of order, and banks whose owner
       is idle go to the spill writer. Whether this meets the bar is decided
       by the run.
     - ``test=interleave`` (``interleave_eject_flits_per_kcycle``,
       ``interleave_reinject_flits_per_kcycle``)
   * - SR3
     - The two ends of a credited link leave reset at different times, and
       credits are lost or counted twice.
     - high
     - Integration rule: the router's and the cores' port logic share
       ``core_rst_n`` with the NIU, and the NIU grants credits only 16 cycles
       after every level behind it reports reset done. The router grants its
       first injection credit, and core n its first receive credit, only
       after it has seen the NIU's first pulse on ``mesh_ej_credit`` or
       ``coreN_tx_credit`` respectively.
     - ``test=credits``, ``test=core_reset``
   * - SR4
     - A reset asserted asynchronously reaches flops with synchronous reset
       in different cycles and can cause a false register write.
     - high
     - Both resets pass a plain ``niu_sync`` in assertion and in release, and
       the minimum lengths include the added cycles.
     - ``test=cfg_reset``, ``test=reg_sweep``
   * - SR5
     - The refill bus can deliver a beat every cycle, but a lane stores a
       beat as two flits at one flit per cycle.
     - high
     - The engine sends a lane at most one refill beat in any two cycles. A
       lane that receives beats faster sets its error output, which reads as
       STATUS bit 3.
     - STATUS bit 3 checked at the end of every testbench run
   * - SR6
     - A reset of ``cfg_clk`` alone has no defined outcome or minimum length,
       so the front end can take a stale acknowledge as the answer to a new
       access.
     - medium
     - Specified. ``cfg_rst_n`` resets only the front end. An interrupted
       access completes or not in the core domain as it would have, and
       after release the front end waits for the acknowledge to be low
       before it takes a request. An access takes at most 40 ``core_clk``
       cycles in the core domain, and ``cfg_rst_n`` lasts at least 3
       ``cfg_clk`` cycles.
     - ``test=cfg_reset``

Findings during implementation
==============================

The tail region's lending to the head region was added during implementation
to reach the full reinjection rate from memory. It has had no review of the
plan of its own. Its rules were checked in the lending variant of the message
model, which found no error in them (Accentor-NIU Design Plan, Protocol
models).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - IM1
     - T takes its lent half back while the last block of a lap still waits
       for a refill beat or for the reader. The next spills of the queue wrap
       into that half and overwrite the block.
     - high
     - T takes the half back only when no lap is open. The lane counts a lap
       from the refill request into the first lent block until the reader
       takes the last lent slot, and opens a first lap only behind a flit of
       H.
     - Murphi message model, lending variant, with its two fault variants;
       ``test=lend_slow_lap`` and ``test=lend_empty_head``, at the end of
       ``test=ordering`` and alone
   * - IM2
     - The flow fed every clock gate from the ``core_clk`` root, the register
       port's ``cfg_clk`` gates too, so the held request and the response
       registers were clocked from the wrong clock after the tree.
     - high
     - Only the gates whose clock traces back to the port move to its root;
       the others keep the tree that the builder gave them.
     - top clock tree runs K18 (fault seen) and K20 (gates on their own
       clocks); the register port's tests of the testbench run on the RTL,
       not on this netlist
   * - IM3
     - The partitions' clock pins, left to the tree builder, arrived about
       510 ps after the port, so the engine's flops came near 860 ps, far past
       600 ps (DR11's limit).
     - high
     - The pins hang on a trunk of their own along the south channel, with
       the port's other loads behind a root buffer; the engine's pin then
       arrives at 334 ps. The engine's own 351 ps still take its flops past
       600 ps, and the top's tree is not yet balanced with the partitions.
     - top clock tree runs K18 and K19; open in the sign-off list
       (clock_insertion, top_clock_tree)

Review of the lending rules
===========================

One reviewer who had no part in the design, given only the requirements and
the sections Staging regions, Lending of the tail region, Drain, Refill and
Reinjection of the Accentor-NIU Design Plan, worked concrete cases through
them. Each finding held only under one reading of the plan's text. The lane's
RTL uses the other reading in every case, so the RTL was not changed, and the
plan now states the reading that the RTL uses (Accentor-NIU Design Plan,
sections Lending of the tail region and Drain). The plan also gives the
lending state after ``core_rst_n``, which the reviewer did not check. The
last column names the testbench case that drives each failing case through
the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - LR1
     - T is read directly at T0, and spills then bring it to 8 flits. If a
       drained block must be aligned, T4 to T7 drain and T1 to T3 are
       delivered after them, or T0 drains and is delivered twice.
     - high
     - None. A drained block is the four oldest unrequested flits from the
       read pointer of T, aligned or not.
     - ``test=drain_after_direct``, at the end of ``test=ordering`` and alone,
       states checked in the white-box build
   * - LR2
     - With a loan and no lap open, the reader takes H31 and steps to H0.
       If H still counts that flit until it completes, the writer opens a
       lap behind the reader, and 16 flits are reordered.
     - high
     - None. A flit leaves the count of H when the reader picks it, and the
       writer reads that count and the reader's slot from the same
       registered state.
     - ``test=lend_reader_on_last``, at the end of ``test=ordering`` and
       alone, states checked in the white-box build
   * - LR3
     - A refill into H0 requested before a lap opens lands while the lap is
       open. If landing follows the lap count, the block goes into the lent
       half and a younger block is delivered first.
     - high
     - None. Each refill request records the slot of its block, and the
       block lands there.
     - ``test=lend_late_landing``, at the end of ``test=ordering`` and alone,
       states checked in the white-box build
   * - LR4
     - Read as set membership, the return test always passes during a loan.
       T takes the half back with its flits wrapped in its own half, sends
       delivered H flits again and later overwrites its oldest flits.
     - medium
     - None. The return uses the loan's test, the read position in the half
       plus the flit count below 16.
     - ``test=lend_return_wrapped``, at the end of ``test=ordering`` and
       alone, states checked in the white-box build
   * - LR5
     - A spill decided in the cycle of a loan or a return steps the write
       pointer in the old mode, or T counts only written flits. A later
       spill overwrites the oldest flit of T or writes into the lent half.
     - medium
     - None. The flit count includes flits pending in the spill writer, and
       the pointers step in the new mode in the cycle of a change.
     - ``test=lend_spill_at_change`` for the loan and
       ``test=lend_spill_at_return`` for the return, both at the end of
       ``test=ordering`` and alone, states checked in the white-box build
   * - LR6
     - The writer enters the lent half at 7 flits while the return, counting
       this cycle's spill or a lap not yet counted, sees 8 flits and no lap.
       T then spills into blocks that a refill also writes.
     - medium
     - None. Loan, return and entry use the registered state, a lap counts
       from the reservation of its first block, and the return needs 8 flits
       or more while the entry needs fewer.
     - ``test=lend_entry_spill``, at the end of ``test=ordering`` and alone,
       states checked in the white-box build
   * - LR7
     - The four reads after a DRAIN_GO need the banks of refill stores at
       full rate. Each store slips a cycle, and a refill flit is lost once a
       buffer overflows.
     - medium
     - None. The drain reader and the refill writer own different banks in
       every cycle, so neither waits for the other.
     - ``test=workload`` (queue 3 of core 0 drains while queue 9 refills at
       full rate)
   * - LR8
     - Read literally, the entry rule lets the writer enter a half that T has
       not lent, and the refill overwrites flits of T.
     - low
     - None. Every entry condition includes an active loan.
     - ``test=lend_end_of_head``, at the end of ``test=ordering`` and alone,
       states checked in the white-box build
   * - LR9
     - The drain threshold counts requested blocks, so at exactly 8 flits
       both blocks are requested and none stays in T, against the plan's
       text. No flit is lost, but drain traffic differs.
     - low
     - None to the RTL, which requests both blocks. The plan now says that T
       can run empty.
     - ``test=drain_threshold``, at the end of ``test=ordering`` and alone,
       states checked in the white-box build
   * - LR10
     - If no flit of the queue may be pending in the spill writer when a
       drain is requested, a full own half with the next flit in the
       decision register never drains, and the lane input stays stopped.
     - high
     - None. Only the four flits of the block are checked against the spill
       writer.
     - ``test=lend_full_half``, at the end of ``test=ordering`` and alone,
       states checked in the white-box build
   * - LR11
     - While the writer waits at the end of H for a lap to close, it can
       either wait for the close or check the entry rule again. The readings
       use the lent half differently.
     - low
     - None. The writer checks again in every cycle, so it can open a second
       lap or, after the close, a new first lap.
     - ``test=lend_second_lap``, at the end of ``test=ordering`` and alone,
       states checked in the white-box build
   * - LR12
     - With a written flag for each slot that the reader does not clear, a
       direct read of the first slot of a returned half passes a spill still
       in the spill writer and sends a stale flit again.
     - high
     - None. A slot counts as written once no spill writer entry holds it,
       and there is no flag.
     - ``test=lend_return_direct``, at the end of ``test=ordering`` and
       alone, states checked in the white-box build. The state is reached
       only while another queue's spills and drains hold the spill writer's
       banks, at one of the eight start phases that the test sweeps, so a
       change of bank timing can move it out of the sweep; the white-box
       build fails if it is not reached

Review of the bus plan change
=============================

The refill bus moved from the south channel into the lanes as a chain, and
the transmit merge chain moved from the north strip to the south channel.
One reviewer who had no part in the change, given only the requirements and
the changed plan, worked concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - BP1
     - The plan gives no strip count after the change. Run T36 puts 258 of
       the north strip's 589 nets at its peak cut on the merge chain, so
       about 331 remain against the 226 that 70% allows, unless the other
       nets also leave.
     - high
     - None yet. The count on the top placed with the new pins decides, as
       section Bus plan requires before the top is routed again.
     - ``make strip-count`` on the top placed with the new pins (run in
       progress)
   * - BP2
     - Each lane side edge now carries about 544 chain pins and each side
       channel a transmit buffer, where run G7 overflowed, but the plan
       names only the strip checks.
     - medium
     - None to the plan. ``make strip-count`` also counts the six side
       channels against their M3, M5 and M7 tracks (up to 78.7% in run
       T36), and that count must pass too.
     - ``make strip-count`` on the top placed with the new pins (run in
       progress)
   * - BP3
     - One queue of lane 0 spills and reinjects from memory at once. T stays
       near full and never lends, so H keeps 32 slots and reinjection falls
       below one flit per cycle.
     - medium
     - Staging and rates gives the limit, 32 / (39 + L) flits per cycle in
       lane 0, and states that the workload's reinjecting queue takes no
       spill.
     - ``test=workload`` (traffic as stated); the single-queue case has no
       run (to be added)
   * - BP4
     - With T lent, a request follows the last pick of its block's slots, so
       the round trip must be within 44 cycles, not 48, and the L2 gets
       about 8 cycles, not 12.
     - medium
     - Staging and rates derives the budget (44 cycles, 43 while the lane
       drains), breaks down lane 0's 35 + L cycles, and gives the workload
       model's read latency of 1 to 5 cycles.
     - ``test=workload``
   * - BP5
     - The refill outputs leave from the input registers at the east pins,
       cross the lane and must meet 350 ps, with no placed figure. A
       register at the west pins instead adds 3 cycles to lane 0's drain
       path, and T would need 34 slots.
     - medium
     - None yet. The routed lane's timing of the refill outputs decides. A
       register at the west pins is ruled out by the drain path of Staging
       and rates.
     - routed lane's timing of the refill outputs (run in progress)
   * - BP6
     - Transmit still runs the merge chain along the north strip, RTL freeze
       counts one change, and the T bound of 8 + 23 = 31 leaves out the
       request's way into the chain and the rule for freeing slots.
     - low
     - Transmit places the chain in the south channel. RTL freeze counts
       both changes and says which runs are redone. Staging and rates
       derives the bound from the freeing of a block 29 cycles after its
       fourth flit, which gives 31 of 32 slots.
     - ``test=workload`` (ejection at full spill)
   * - BP7
     - The B0 ECO allowance of about 600 instances for a lane rests on the
       first estimate of 20,000 cells.
     - low
     - ECO and threshold voltage takes 3% of the corrected sizes: about
       1,287 instances for a lane, 649 for the engine and 596 for the top.
     - B0 ECO rounds, counted as in DR12
   * - BP8
     - Every descriptor operation takes one pipeline cycle. Two lanes
       reinjecting from memory need one operation per cycle, and a full
       cluster spill adds a quarter.
     - low
     - Staging and rates gives the rate of one operation per cycle and the
       limit of one and a half lanes from memory while the cluster spills.
     - none, the workload measures one lane at a time (to be added)

Review of the fewer-bank timing
===============================

A lane with two or three staging banks now keeps the four-bank drain and
refill request rules. It reads a drain block in the 8 cycles after its
DRAIN_GO and sends the beats 4 cycles later than a four-bank lane, and the
engine paces such a lane with DRAIN_GOs 8 cycles apart and refill beats 4
cycles apart. One reviewer who had no part in the change, given only the
requirements and the changed plan, worked cases through it with cycle models
of the rotation, the refill writer and the drain and refill loops.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - FB1
     - At two banks T and H hold 16 slots each and T never lends. Lane 0
       frees a drained block 33 cycles after its fourth flit, so one queue
       drains at 444 per 1,000 cycles, and its refill round trip is longer
       than 4 blocks of H cover, so reinjection from memory falls below 500.
       The lane bench, whose engine model answers at once, reads 500.
     - high
     - None in this revision. Staging and rates states the shortfall and
       that meeting 500 in the NIU needs T to lend to H at fewer banks. The
       built lane has four banks and is not affected. Listed open.
     - ``make system-banks STAGING_BANKS=2`` (``test=workload``,
       ``test=interleave``)
   * - FB2
     - The Spill engine section still gave GOs 4 cycles apart and an arrival
       map of 19 cycles. An engine built to that text at two banks would let
       lane 3's beat 0 meet lane 0's in the chain.
     - medium
     - Spill engine gives the arrival of 13 + 3(3 - n) cycles, the map of 23
       cycles and the spacing of 8 with fewer banks, as the engine is built.
     - ``make system-banks``
   * - FB3
     - Read as bank (k + t) mod B, the ownership rule puts SW and RR on one
       bank at three banks, and the drain reader then misses g+8.
     - medium
     - Staging regions states the rule as bank (k + t) mod 4 when that is
       below B, which is how the crossbar is built.
     - ``make lane-bench STAGING_BANKS=3``
   * - FB4
     - Nothing in the plan stops the spill decision when SW holds 4 flits.
       With drain, refill and reinjection busy, a burst of spills needs 9 or
       10 entries at fewer banks.
     - medium
     - The decision already waits while SW has no free entry, counting an
       entry that SW writes in its own bank in that cycle. Staging regions
       now says so.
     - ``make system-banks`` (``test=random``)
   * - FB5
     - The reason given for three banks stopping at 500 was wrong, since the
       two beats of one block never fall on the same pair of banks.
     - low
     - Staging and rates gives the reason: a block puts two flits in one
       bank, which the drain reader and refill writer own once in 4 cycles.
       The bar of 750 stays. The lane reaches it with the two-block reader
       and the ring pacing of the next review.
     - ``make lane-bench STAGING_BANKS=3``
   * - FB6
     - The lane bench's model returned refill beats 2 and 4 cycles after the
       request, 2 cycles apart, against the spacing of 4.
     - low
     - The model sends the second beat as soon as the spacing for the bank
       count allows.
     - ``make lane-bench``
   * - FB7
     - Staging regions stated four-bank facts for every bank count (a block
       covers every bank once, a refill reserve of 32 slots).
     - low
     - Both are stated by bank count.
     - none, text only
   * - FB8
     - The plan did not say which block a DRAIN_GO moves after a
       DRAIN_RETRY of an earlier request of the same queue, and one reading
       breaks the order.
     - low
     - Drain states that a DRAIN_GO moves the oldest block of T and a
       DRAIN_RETRY withdraws the youngest request, which is how the lane
       counts its requests.
     - ``make lane-bench`` (``drain_retry``, ``drain_retry_both``)
   * - FB9
     - Nothing checks that the lanes and the engine are built with the same
       bank count. A two-bank lane beside a four-bank engine loses blocks.
     - low
     - Both read the one define ``NIU_STAGING_BANKS``, and the flow's
       ``STAGING_BANKS`` setting applies to both partitions. No check in the
       netlist, listed as a weakness.
     - ``make system-banks`` self-test (lanes at two, engine at four)

Review of the three-bank reader and pacing
==========================================

A lane with three staging banks reads two granted drain blocks at once.
In the revision reviewed here the engine paced such a lane by ring: a
DRAIN_GO of the previous ring could follow after 5 cycles and one of
another ring after 8, at most 3 in any 16 cycles, and refill beats of one
ring after 2 cycles and of another after 6, at most 3 in any 8. The lane
now requests its blocks in bank order, and the engine paces every
DRAIN_GO and beat as this review's one-ring case, with 8 cycles between
the seven DRAIN_GOs after a DRAIN_RETRY (Design Plan, Drain and Refill). That change has not been reviewed. It is covered only by the lane
bench and ``make system-banks``. One reviewer who had no part in the
change, given only the requirements and the changed plan, worked cases
through it with exhaustive searches over the bank rotation, the block
start banks and every GO and beat pattern that the pacing allows. The
searches found every block read by g+8, at most two blocks in the reader
and the writer's 4 entries sufficient, and each rejected a pacing one step
tighter. The later, faster pacing of a lane that refills nothing, in which
the drain reader also takes the refill writer's bank slots and the engine
holds the lane's refill beats back after each such DRAIN_GO (Design Plan,
Drain), has not been reviewed either, and only the lane bench and ``make
system-banks`` cover it. The same holds for the later changes of lanes with
two and three banks: the loan of the lower half of H to T and the spill
writer's oldest-first order (Design Plan, Loan of the lower half of H and
Staging regions), the landing of a refill block by halves and the earlier
pick of the queue for a second lap (Design Plan, Refill).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - TB1
     - ``drain_rate`` measured over 3,000 cycles, which is not a whole
       number of the 16-cycle pacing period. A lane at exactly 3 blocks in
       16 cycles read 749 or 750 by the phase of the window, against the
       bar of 750.
     - medium
     - The rate cases count over 3,200 cycles, a whole number of the
       pacing periods at every bank count, and Lane bench states the span.
     - ``make lane-bench`` (``drain_rate``, ``refill_rate``)
   * - TB2
     - The ``ring`` break of the self-test could not show what it claimed.
       No case sent blocks of two rings with a repeated bank at the ring
       change, or refill beats of two rings, and the queues and request
       order of ``drain_limit`` and ``refill_queues`` were not given.
     - medium
     - New cases ``drain_rings`` and ``refill_rings``, run over the four
       phases of the rotation. The break is split into ``ring`` (DRAIN_GOs)
       and ``refill_ring`` (beats), and the self-test checks exactly the
       cases that each one fails. Lane bench gives the queues and order.
     - ``make lane-bench-selftest``
   * - TB3
     - The plan did not say that the refill writer counts an entry written
       in a beat's own cycle as free. Counted on the registered entries,
       the third beat of a run at gaps of 2 cycles finds one free entry in
       4 of 12 combinations of phase and start bank.
     - medium
     - Staging regions states the rule, which the lane implements, and that
       a beat finding fewer than two entries sets the error output.
     - ``make lane-bench`` (``refill_rate``, ``refill_rings``)
   * - TB4
     - The drain error was tied to the cycle in which beat 0 leaves, which
       leaves a block read in g+9 undefined.
     - low
     - Drain states that a flit unread after cycle g+8 sets the error
       output.
     - ``make lane-bench-selftest`` (``ring``)
   * - TB5
     - The 8-cycle DRAIN_GO spacing and the one beat in 4 cycles were stated
       for fewer than four banks, against the three-bank rules.
     - low
     - Drain, Refill and Spill engine state them for two banks.
     - none, text only
   * - TB6
     - Staging and rates gave at least 33 cycles to free a block and named
       only some blocks of a 5, 5, 6 run as needing 8 cycles. Blocks are
       read in 5 to 8 cycles, and any block of such a run can need 8.
     - low
     - Corrected to 30 to 33 cycles and any block.
     - none, text only
   * - TB7
     - The ``offset`` row listed every case as failing, and the review
       expected ``drain_pair``, which the engine does not answer, to pass.
     - low
     - Not a fault. ``drain_pair`` fails by the drains that every case
       answers as it ends, and the row says so.
     - ``make lane-bench-selftest`` (``offset``)
