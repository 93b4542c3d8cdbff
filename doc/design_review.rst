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
       The receive output register alternates between the direct path and
       reinjection.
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
     - None to the rule, which the requirements set. The counted figure is
       the placed total without fill and taps, the arithmetic is recorded,
       and the bars are restated for the selected bank count. A level off its
       estimate is corrected, never padded.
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
       ``core_rst_n`` with the NIU. Every receiver grants credits only 16
       cycles after every level behind it reports reset done.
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
       no directed testbench case yet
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
