Tests for the refill pick, the AR queue and fewer staging banks
===============================================================

Three faults of the RTL had no test that failed on them. Commit a0d10a4
mends the first two in the RTL: the lane's refill pick held its round-robin
pointer on a queue whose head region had no room, and the descriptor
pipeline allowed only four refills in the AR queue and its own stages. The
third, the read-ahead mode of a lane with two or three staging banks, is not
mended in this revision. Each test checks at the ports, against the Design
Plan's rules, and was run on commit cc4dce8 (before the first two mends) and
on a0d10a4, with the same testbench on both.

The refill pick is covered by the last part of ``test=ring_full``, which
follows the Design Plan, Refill. Queue 0 of core 0 spills 600 flits into a
ring of size code 13 and takes 127 credits, which its core never returns.
Queue 1 then spills 104 flits into a ring of 16 blocks and gets 127
credits. At cc4dce8 the run reads::

  ring_full: queue 1 spilled, 17 blocks written to ring 1 and 1 read, 0 flits still at the router
  ERROR cycle 11573: refill blocked neighbour: queue 1 beside blocked queue 0: core 0 queue 1 delivered 4 of 104 flits within 2000 cycles

The descriptor pipeline is covered by the last part of ``test=interleave``.
Two lanes reinject memory backlogs with nothing spilling, first rings 2 and
43 with reads answered 2 cycles after their handshake in order, then rings
0 and 41 with reads answered 2 or 3 cycles after their handshake in any
order. The rate depends on the relative phase of the two lanes, so each pair
runs four rounds with the second lane started 0, 2, 4 and 6 cycles later, and
the slowest round is the figure. At cc4dce8 rounds 1 to 3 of the first pair
read 940 and 944 flits per 1000 cycles, and round 0 reads 1000.

The read-ahead mode is covered by the lane bench (``make lane-bench``), which
drives ``niu_lane`` at its ports with a model of the engine.

.. table:: Top-level runs, ``signoff run signoff/niu_lane.toml --only design,bench``

   ======================================== ============== ==============
   Figure                                   cc4dce8        a0d10a4
   ======================================== ============== ==============
   ``test=ring_full``, queue 1 delivered    4 of 104       104 of 104
                                                           in 170 cycles
   ``test=interleave``, rings 2 and 43      940 and 944    1000 and 1000
   ``test=interleave``, rings 0 and 41      996 and 1000   1000 and 1000
   Verdict                                  2 runs fail    15 of 15 pass
   ======================================== ============== ==============

.. table:: Lane bench on a0d10a4, ``make lane-bench``

   ====================================================== ======== ======== ========
   Case and figure                                        2 banks  3 banks  4 banks
   ====================================================== ======== ======== ========
   ``drain_pair``, drain requests (expected 2)            1        1        2
   ``drain_limit``, outstanding (expected 8)              2        2        8
   ``drain_limit``, in all once answered (expected 12)    6        6        12
   ``drain_rate``, flits per 1000 cycles (bar 250B)       249      300      1000
   ``refill_head``, refills outstanding (expected         1        1        6
   4, 5 and 6)
   ``refill_queues``, outstanding (expected 4, 8, 12)     1, 1, 1  1, 1, 1  4, 8, 12
   ``refill_rate``, flits per 1000 cycles (bar 250B)      285      300      1000
   Cases passed                                           0 of 6   0 of 6   6 of 6
   ====================================================== ======== ======== ========

The engine model saw no protocol error in any case: every drain beat came 6
cycles after its DRAIN_GO reached the lane, and every refill request was for
a committed block. The lane bench's own checks were seen to fail once on a
model changed to expect drain beats a cycle late and once on a wrong
expected flit. ``make whitebox`` passes its 28 runs on a0d10a4, with the
four new rate figures at 1000.

What these runs leave open:

* The two-lane rate at a0d10a4 holds only for an L2 whose latency is nearly
  fixed. With the second pair's reads answered 1 or 2 cycles after their
  handshake in any order, the slowest lane reads 984 to 1000 over seeds 1
  to 3 (the ``cfg_clk`` phase) at both periods, and with 2 to 4 cycles 980
  to 996.
  The AXI read channel and the refill bus carry one beat a cycle for the
  cluster, exactly what two lanes at full rate need (Design Plan, Staging
  and rates), so a cycle in which no read is due is never made up. These
  were variants of ``test=two_lane_memory_rate`` that are not kept in the
  bench.
* At cc4dce8 the rings 0 and 41 part reads 996 at its slowest inside
  ``test=interleave`` and 1000 in ``test=two_lane_memory_rate`` alone, so
  the first pair carries the test of the AR queue.
* The lane bench runs lane 1 with an idle drain chain input, and its engine
  model sends no DRAIN_RETRY.
* No gate-level run or mutant check was made with the new tests.
