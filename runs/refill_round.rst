Refill pick, AR queue and the ejection queue gap
================================================

Three faults changed the RTL and the constraints at once: the lane's
refill pick held its pointer on a queue whose head region had no room, the
engine allowed only four reads in its AR queue and its descriptor pipeline
together, and the top's constraints held ARID bit 5 at 0. The tests that
find the first two are in the run record Tests for the refill pick, the AR
queue and fewer staging banks. The third is found by ``make sdc-constants``,
which fails on the old constraints with::

  FAIL u_engine/axi_arid[5]: held at 0 by the constraints, but niu_engine drives it from logic
  constants: FAIL, 1 of 13 pins are not constant in the RTL

Both partitions were laid out again from an empty build folder, the
engine on four threads and the lane on eight for its detailed route.

The engine
----------

The AR queue of 8 entries added 427 cells at placement (E14, 22,349
cells, against 21,917 in E13). Its first route stage (R46) stopped in the
first move of its setup repair on the global route::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (13, 177) usage=65534 limit=3300

The usage had wrapped round below zero, which the incremental global route
does when a net that a move takes away was never counted on its edges. In
a trial that closed and opened the incremental route between the slew and
the setup repair (R47), the same edge failed at the same move. With buffer
removal left out of the setup repair, as the lane and the top already do
for their own reasons, the stage ran through its three repairs (R48, then
R49 from the committed script). The clock tree and global route that the
changed block script made run again gave K76's and G87's figures exactly.

================= =========== =========== ==========
Engine            D19         D29         SB16 (B0)
================= =========== =========== ==========
Placed cells      25,862      26,827      26,827
Detailed route    7 passes    9 passes
Setup, sign-off   +43.1 ps    +41.8 ps    +19.8 ps
Hold, sign-off    +1.6 ps     +4.5 ps     +4.5 ps
Static IR drop    0.61%       0.81%       0.84%
Verdict           SO22 PASS   SO33 PASS   PASS
================= =========== =========== ==========

The setup and hold figures are at 1041.6 ps for the base and at 1000 ps
for B0. The engine's detailed route took 78 minutes on four threads, 11,454
violations after the first pass and 0 after the ninth. Its B0 round swapped
179 thresholds (0.67% of the cells, limit 3%).

The lane
--------

The lane placed from the new refill pick (L12) had the same cell count as
before within 22 cells, but its global route overflowed on 153 edges (G88,
against 5 on G75), and the detailed route stalled::

  21,082  6,910  6,468  3,172  2,669  2,505  2,397  2,324

That run (R50) was stopped after its eighth pass. A placement and clock tree on
four threads instead of eight gave L12's figures and the same tree as K77 before its repair, so the
thread count was not the cause. Every overflowed edge of G88 lay between
x = 30 and 50 um and y = 130 um and the north edge, around the two
ejection queue macros. Their views block M1 to M4, the upper one stood
flush with the core's north edge right under the north pins, and the
nets named on the overflowed edges are the ingress entries, the decision
register and the ``ej_flit`` inputs, which then crossed the column on M6
alone.

Three changes were tried to global route, each on its own copy of the
flow:

================================================ ======================
Trial                                            Result
================================================ ======================
Placement density 0.58                           placer kept 0.64, same
                                                 figures as L12
Routability estimate from the global router      placer crashed
Partial blockage of 50% beside the stack         detailed placement
                                                 failed (DPL-0033)
Routability inflation ratio 5, at most 8         not judged, stopped
                                                 for the next trial
Stack 4.32 um below the north edge               0 overflow (G90)
================================================ ======================

The stack now stands 4.32 um below the core's north edge (L14, K79, G90).
L14 to G90 ran in the trial's copy of the flow and were taken into the
build folder, because the committed floorplan script differs from the
trial's only by the comment that explains the gap. The stage stamps were
written again for the committed scripts, and the route stage ran from
G90's database.

The lane on the new floorplan repaired to +0.3 ps of setup and +10.0 ps of
hold at 1000 ps (R51, 48,465 cells). Its detailed route, on eight threads,
ended with no violation after fifteen passes::

  19,201  4,744  4,664  884  391  262  204  138  81  79  35  9  7  7  0

The routed database read -68.2 ps, the timing ECO took it to +0.0 ps (X42,
threshold swaps only), no clock pin exceeded 58 ps at TT (worst 45.6 ps),
so the clock reroute left the database as it was, and the final stage read
-0.9 ps and +20.1 ps on the flow's own extraction at 1000 ps (D30).

====================== =========== =========== ==========
Lane                   D23         D30         SB17 (B0)
====================== =========== =========== ==========
Placed cells           48,265      48,465      48,465
Detailed route         8 passes    15 passes
Setup, sign-off        +41.8 ps    +40.7 ps    +20.0 ps
Hold, sign-off         +1.5 ps     +4.4 ps     +4.4 ps
Static IR drop         0.50%       0.52%       0.54%
Verdict                SO27 PASS   SO34 PASS   PASS
====================== =========== =========== ==========

The lane's B0 round swapped 190 thresholds (0.39% of its cells). Scan
shift passes 4 of 4 chains (1,578 flops a chain) and DR12 finds no failing
endpoint on D30 and on B17, and the same holds for the engine on D29 and
B16.

What this round leaves undone: the top has not been placed, routed or
signed off on D29, D30 and the new constraints, so the ARID bit 5 path is
not yet timed at the top, and flat timing, the strip count and the top's
scan shift were not run on the new partitions.
