Rebuild from a clean checkout
=============================

Before a release, every level must rebuild from a clean checkout to the
databases that were signed off. As a first probe, both partitions were
built from a clean clone of commit 12872f4 into an empty build folder,
with the default four threads, the lane on cores 0 to 3 and the engine on
cores 4 to 7, side by side (``make libs`` and ``make abstract``).

The engine rebuilt to the same databases as the one signed off in SO22:
the synthesized netlist, the routed database (D19's route, R38), the
timing ECO's and the final database and every view compare equal byte for
byte. Only the GDS differs, by its time stamps. Its detailed route took
the same seven passes (10,685, 2,218, 2,157, 295, 28, 5, 0).

=============== ========
Engine stage    Time (s)
=============== ========
synthesis       16
floorplan       7
placement       91
clock tree      111
global route    28
detailed route  2,567
timing ECO      49
final           26
=============== ========

The lane reached the same figures as R33 through its route stage's repair
(-2.0 ps of setup and +10.0 ps of hold at 1000 ps, 48,265 cells), after
197 s of placement, 176 s of clock tree and 275 s of global route.
Its databases, however, differ from the build folder's from the placement
on (the synthesized netlist and the floorplan compare equal), and its
detailed route took another course: 19,117 and 4,725 violations after the
first two passes, against 19,424 and 4,759 in R33. The build folder's
placement log had been overwritten by a later run that was stopped, so
which state of the scripts placed the signed-off lane cannot be read from
the build folder. The lane was still in its detailed route when this
record was written, so whether a clean rebuild reproduces D23 and its
sign-off SO27 is not known. A release run must therefore sign off the
lane again on its rebuilt database.

Every level from a clean checkout
---------------------------------

``make signoff`` from a clean checkout of e731564 stopped in the top's
global route and signed off no level, because the sign-off target needed
every level's flow to finish first::

  [ERROR GRT-0183] Net clknet_0_u_eject.g_entry\[3\].entry_clk: heap underflow during 3D maze routing.
  Error: global_route.tcl, 40 GRT-0183

The lane's outline was then sized from its cell area. The RTL as committed
maps the four-bank lane to 40,283 cells, so that rebuild drew the lane
87.696 um wide instead of the 87.264 um of the signed-off D30, and the
top's six side channels came out 8.964 um wide instead of 9.234 um. The
top was therefore placed on a floorplan that no earlier run had used,
with its ejection unit (``u_eject``) in a narrower west channel, and on
a lane whose detailed route does not converge (R55).

The failure was not reproduced here. The lane of e731564 repeats L15 and
K82 exactly (L18, K88: +1.0 ps, then -14.0 ps and +3.9 ps of hold), and
the top of e731564 on views taken from that clock tree (T53, K89, G99,
four threads) routes globally with no overflow and no error. The routed
views that the failing run used could not be made, since that lane's
detailed route does not converge. The fault lies in the global router
(a 3D maze search that finds no path), and the flow has no setting that
avoids it.

Three changes to the lane's floorplan were made together:

- The outline is fixed at 87.264 x 198.180 um, the size that the top's
  floorplan is drawn around. The floorplan stops if the cells at 52% ask
  for more than 1 um of extra core width. They ask for 85.536 um against
  the 85.104 um core, and the lane starts at 52.1%.
- The 272 north pins stand in flit bit order, each bit's ejection input
  beside its receive output, every third M5 track from x = 22.140 to
  65.100 um, clear of the M5 straps. The pin placer had put them all
  between x = 29.0 and 55.0 um, over the corner where R57 found 2,239 of
  its 8,300 violations.
- The lower ejection queue half is mirrored (as in R58), so that each
  half's pins face the side where its bits' north pins stand.

The make target ``signoff`` now runs every level's sign-off and scripts
even when a level's flow stops, so a stopped level fails its own sign-off
on its missing files. Each level keeps its own thread count (lane 8,
engine 4, top 8), because a stage repeats exactly only at the same count.

Both partitions were then built from an empty build folder, the lane on
cores 0 to 7 and the engine on cores 8 to 11, side by side. The engine
repeats the figures of E15 to D33 at every stage (E16 to D37). The lane from the
committed RTL routes with no violation after nine passes:

============================ ============================ ============================
Detailed route passes        R55 (pins placed, both R0)   R60 (pins in bit order)
============================ ============================ ============================
1 to 5                       26,900  8,944  8,300         15,820  3,594  2,935  126  6
                             2,692  2,168
6 to 9                       1,945  1,817  1,796          4  2  2  0
                             (stopped after 8)
============================ ============================ ============================

============================ ============= ============= ============= =============
Stage                        Engine D33    Engine D37    Lane D30      Lane D38
============================ ============= ============= ============= =============
Placed, setup (ps)           -8.5          -8.5          +0.4          +3.2
Clock tree, setup/hold (ps)  +1.8 / +8.7   +1.8 / +8.7   +0.9 / +7.8   +1.9 / +6.2
Global route overflow        23            23            0             0
Detailed route passes        9             9             15            9
Final, setup/hold (ps)       +0.5 / +23.8  +0.5 / +23.8  -0.9 / +20.1  +0.7 / +3.6
Cells                        26,178        26,178        48,465        47,629
============================ ============= ============= ============= =============

The densest squares of 4.32 um at the lane's north edge still hold 0.95
to 0.98 of their area in cells (R60's routed database), as G90 and G93
did, so the spread of the pins, not a lower cell density, let the route
converge. The three changes were not tried one at a time.

The top was first placed, clocked and globally routed on views taken from
the new lane's clock tree and the engine's (T52, K87, G98, three threads),
with no overflow and no error, and then built on the routed views of D38
and D37 on eight threads (T54 to D39). Its floorplan has the outline of
T51 (channels of 9.216 to 9.336 um), and the top places each core's
receive ports above the lane's new pin span. The global route has no
overflow (G100), the detailed route ends with no violation after seven
passes (10,111, 1,315, 876, 27, 6, 6, 0), and the hold ECO puts 22 delay
cells on input port nets and ends its fourth round with no marker (H3).

=============================== ============ ============ ============
Sign-off at 1041.6 ps           Engine D37   Lane D38     Top D39
=============================== ============ ============ ============
Verdict                         SO47 PASS    SO48 PASS    SO49 PASS
Setup (ps)                      +42.1        +42.3        +43.2
Hold at FF (ps)                 +5.6         +0.5         +5.5
Port registers from mean (ps)   24.9         50.3         41.5
Static IR drop, VDD and VSS     0.66%, 0.78% 0.51%, 0.48% 1.39%, 1.17%
Scan shift                      4 of 4       4 of 4       25 of 25
DR12 failing endpoints          0            0            0
=============================== ============ ============ ============

The lane's B0 round B23 (92 threshold swaps) failed its sign-off SB27 on
one port register alone::

  fail port_skew/func/SS/core_clk: 0.05028 ns (at most 0.05), rx_flit[0]_reg/CLK at 0.3321, mean 0.2818; 1 of 1097 port registers over

The base allows 5% of 1041.6 ps, 52.1 ps, and B0 5% of 1000 ps. A B0
round that also sped the clock buffer of every port register more than 48
ps after the mean (B25: one leaf buffer, clkbuf_far_1_rx_clk, from LVT to
SLVT) failed the frozen check, which holds the B0 revision to the base's
clock tree::

  fail clock_tree: 1 changes: clkbuf_far_1_rx_clk (was BUFx12f_ASAP7_75t_L on clkbuf_0_rx_clk.Y at 50.652 132.84 MY, is BUFx12f_ASAP7_75t_SL on clkbuf_0_rx_clk.Y at 50.652 132.84 MY)

That step was therefore taken out again, and the miss stands in the
pending row ``niu_lane_b0:clocks``. It can only be mended in the base,
where the lane's timing ECO would have to move the clock of port
registers toward the B0 limit, and the top would then be built again on
the new lane's views. The lane's B0 sign-off with the row reads OPEN on
that check alone (SB29: setup +20.0 ps, hold +0.5 ps). The engine's B0
revision gives SIGNOFF PASS (SB26: +15.6 ps, +5.6 ps). The top's B0 round
B24 (16 threshold swaps, +21.6 ps on its own timing) passes every check of
its sign-off SB30 but power, ir and levels, which read the partitions' B0
runs from the folders that ``make signoff`` writes, where none stood. SB31
repeats those three with the runs in place. Power and the static drop pass
(1.42% and 1.20%), and levels reads the lane's B0 run as OPEN, which leaves
the top's B0 revision open. Run as ``make signoff`` runs them, into those
folders, the sign-offs need no such step.

Flat timing of D39 with D38 and D37 reads setup -37.6 ps at SS at the
top's core transmit entry gates, hold +25.2 ps and +1.1 ps, the latest
clock arrival 575.6 ps and a spread of 166.8 ps at SS (124.8 ps at FF),
against -32.8 ps, 533.0 ps and 128.4 ps on D36 with D30 and D33. The
lane's own arrivals now spread over 108.2 ps, from its staging entries'
gated clocks to its decision registers (135.1 to 304.4 ps at K86). The
strip count of T54 reads 82.5% at the first side channel's mouth and
70.2% in the south channel (T51: 74.8% and 68.6%).

In that build the stages of ``make signoff`` were run as separate
commands, two or three side by side, on the flow as committed.

Port registers of the rebuilt lane, and one make signoff
---------------------------------------------------------

The lane's clock tree clocks the decision registers and the receive
output registers at its north end last. On D38, at SS with the sign-off
parasitics, its 6,311 registers stood from 29.4 ps before to 71.6 ps after
their mean of 281.8 ps, with ``rx_flit[0]_reg`` at +50.3 ps and
``dec_queue[2]_reg`` at +71.6 ps. The timing ECO already speeds the
topmost clock buffer of a branch whose registers all stand late by more
than a goal, but the lane had no goal. Trials of the ECO on R60's routed
database with the goal at 40 ps (X50) and 30 ps (X51) gave:

============================== ========== ========== ==========
Registers at SS about the mean D38        X50 (40)   X51 (30)
============================== ========== ========== ==========
Earliest (ps)                  -29.4      -29.1      -28.1
``rx_flit[0]_reg`` (ps)        +50.3      +43.6      +32.3
Latest, ``dec_queue[2]_reg``   +71.6      +55.9      +44.8
============================== ========== ========== ==========

The lane's flow now sets the goal to 30 ps. Both trials ended with the
same setup and hold as the ECO without a goal.

``make signoff`` from an empty build folder on 31e6ffa, which carries the
goal, built the engine as in E16 to D37 and a lane whose ECO moved 39
clock buffers and sped 10 capture clock buffers of hold misses (X52, D40).
The lane's sign-off then failed at FF on hold alone, in both modes::

  fail hold/func/FF: -0.071 ps, scan_in[2] to dr_word[5]_reg/SI

The flow had read +1.1 ps on the same path, timing both corners in one
session, while sign-off times FF alone. The lane's hold ECO stage now
holds its input port paths to 5 ps at FF with a delay cell at the load
(``flow/blocks/niu_lane/hold.tcl``), as the top's stage does at 10 ps. On
D40 it put one cell at ``scan_in[2]``'s load and routed 10 nets again
(H4, D41: -0.6 ps of setup at 1000 ps and +21.5 ps of hold). The lane's B0
sign-off of that run also found the pending row ``niu_lane_b0:clocks``
with nothing failing under it, so the row was removed. That run was
stopped in the top's detailed route.

``make signoff`` was then run once, as one command, on a clean clone of
934fbfd into an empty build folder, from 14:35 to 18:48 (4 hours 13 minutes). Its
lane took another course than D40 from the placement on: the placed
database differs although every stage figure up to the clock tree is the
same, and the global route reads -55.3 ps against -81.3 ps (G104, G101).
Its ECO moved 4 clock buffers (X54), and the hold ECO put one delay cell
at an input port load (H5). On D43 the registers stand from 25.0 ps
before to 41.7 ps after their mean of 277.0 ps, ``rx_flit[0]_reg`` at
+26.3 ps. The top on the new lane's views needed 21 detailed route passes
to reach no violation (R66), and its timing ECO took setup from -61.6 ps
to +0.1 ps at 1000 ps with 64 swaps and clock buffer moves (X55). Its hold
ECO put 24 delay cells on input port nets in two rounds (H6).

=============================== ============ ============ ============
Sign-off                        Engine D42   Lane D43     Top D44
=============================== ============ ============ ============
Base at 1041.6 ps               SO52 PASS    SO53 PASS    SO54 PASS
Setup (ps)                      +42.1        +41.7        +41.7
Hold at FF (ps)                 +5.6         +2.9         +6.0
Port registers from mean (ps)   25.1         31.9         41.1
Static IR drop, VDD and VSS     0.66%, 0.78% 0.51%, 0.48% 1.39%, 1.17%
B0 at 1000 ps                   SB34 PASS    SB35 PASS    SB36 PASS
B0 setup (ps)                   +15.6        +20.0        +20.4
B0 cells changed                54 (0.21%)   102 (0.21%)  59 (0.24%)
=============================== ============ ============ ============

Every level and revision gives SIGNOFF PASS. Of the 41 steps, the five
that fail are the strip count and the four flat timing runs, each on a
pending row:

=================================== ========================================
Steps of the run                     Outcome
=================================== ========================================
Flows of the three levels            pass (partitions 14:35 to 15:56 side
                                     by side, top 15:56 to 17:25)
Sign-off, six levels and revisions   SIGNOFF PASS (SO52 to SO54, SB34 to
                                     SB36)
B0 rounds, three levels              pass (B28, B29, B30)
Scan shift, six databases            pass, every chain (4, 4 and 25)
DR12, six databases                  pass (one failing endpoint on D44 at
                                     1000 ps, 11 cells against 731)
Strip usage, its self-test           pass
Strip count                          FAIL, 82.5% at the first channel's
                                     mouth (row strip_count)
Strip count self-test                pass
Flat timing at SS and FF, both       FAIL on spread at both corners and on
revisions                            setup at SS (rows flat_timing and
                                     clock_insertion)
Flat timing self-test                pass
X check, white-box bench, scan,      pass, with each self-test
SDC constants
=================================== ========================================

Flat timing of D44 with D43 and D42 at 1000 ps reads setup -31.2 ps at
SS (tns -0.51 ns) at the AW output gate and the core transmit entry gates
of core 2, hold +21.7 ps and +3.5 ps, the latest clock arrival 555.0 ps
and a spread of 130.4 ps at SS and 106.4 ps at FF, against -37.6 ps (tns
-0.38 ns), 575.6 ps, 166.8 ps and 124.8 ps on D39 with D38 and D37. Each
lane's own registers now spread over 70.3 ps. On the B0 revisions setup
reads -9.9 ps at SS (tns -0.09 ns), against -17.2 ps. The total negative
slack of the base at SS is the one figure that is worse than before.

That figure timed the base revision 41.6 ps beyond its own period. The flat
timing script reads the flow's settings, whose build target of 1000 ps set
the period before the base's constraints could set 1041.6 ps. Since 95695a8
the script drops the build target before it reads the constraints and logs
the period it reads. ``make flat-timing`` at 95695a8, on the databases and
extractions of this run, gives:

=================================== =========== =========== ===========
Figure                              Base, SS    Base, FF    B0, SS
=================================== =========== =========== ===========
Period read                         1041.6 ps   1041.6 ps   1000.0 ps
Setup, worst                        +10.4 ps    +230.6 ps   -9.9 ps
Setup, total negative               0           0           -0.09 ns
Hold, worst                         +21.7 ps    +3.5 ps     +21.7 ps
Spread of clock arrivals            130.4 ps    106.4 ps    130.4 ps
=================================== =========== =========== ===========

The B0 revision at FF reads +191.3 ps and +3.5 ps, as in the run. Each
corner still fails on the spread, and the B0 revision at SS on setup.

What differs from a release run: the record check of every sign-off ran
with ``--record``, so it compared nothing and wrote each run's figures to
``runs/signoff.csv``, and the lock check is not applicable in a clone with
no lock beside it (the three limit files were compared with the lock by
``signoff run --only lock`` in the project's own checkout, and pass).
Commits after 934fbfd change the three-bank lane and engine logic, tests
and documents only. The four-bank netlists of all three levels that
synthesis maps from the RTL at 28e34fe are byte-identical to those of the
run, so its databases stand for that RTL too.
