Mutants
=======

Once the RTL reinjected at full rate and every run passed, the sign-off
command's mutant check could be judged. Its first run on ``niu_top``
caught 23 of 30 mutants (76.7%, bar 85%) and 13 of 20 control mutants
(65%, bar 70%). The testbench was then sharpened, with the RTL unchanged,
and the next full run caught 26 of 30 (86.7%) and 16 of 20 (80%).

=========================================== =========================================
Survivor                                    Test that now sees it
=========================================== =========================================
engine drain, ``axi_bready`` held high      test=axi holds every write response back,
                                            then returns them together: a COMMIT is lost
engine buffer, ``w_first`` (two mutants)    test=axi runs full-rate spill beside three
                                            lanes reinjecting with the write channel
                                            ready 60% of the time: ejection stalls
lane control, ``tail_direct_next``          test=ordering spills four flits of every
                                            queue into staging only
lane control, direct count bit 6            test=interleave fills every queue with 40
                                            to 56 flits through memory
lane control, ``tail_clear``                test=workload measures reinjection on every
                                            lane and fails below the bar (892 on core 2)
=========================================== =========================================

Eight mutants survive, and each is listed here with the reason:

* The lane's error flop with its reset inverted, a reorder buffer slice
  read enable held high, bit 4 of the lane's 64-cycle epoch counter, and
  lane 2's reset-done flop without reset change nothing visible in legal
  use (the error flop only differs during reset, extra idle reads are
  never used, the epoch counter ticks on the same cycles from reset, and
  the top waits for every partition's reset done).
* Drains always winning over refills on the request slot, and a constant
  bit of the drain round robin, change only performance that the
  specification does not bound, and no figure moved.
* The retry hold counter with one bit inverted lets a lane ask again
  after one 64-cycle tick instead of two. This breaks the 64-cycle
  minimum of the Interface Specification, but it is internal and no port
  shows it. It is a weakness of the testbench.
* The lending start condition of the head region inverted corrupts the
  pointers only in a one-cycle case that no run reaches. It is a weakness
  of the testbench too.

Weaknesses of the new checks: the queue sweep's limit of half a flit per
cycle is loose, the 40-cycle ejection stall limit is a judgement (the
Design Plan excuses stalls when memory bandwidth is exhausted but gives no
number), and cores 1 to 3 are measured on queue 0 only.
