B0 revision
===========

First rounds on the previous RTL (B1, B2, SB1)
----------------------------------------------

The B0 round (``eco/round1.tcl``, ``eco/route.tcl``, ``eco/finish.tcl``,
``make b0``) was tried on copies of the routed partitions of the RTL before
the refill chain, the lane's D12 and the engine's D11, in a build folder of
its own at two threads. A round repairs slew, setup (20 ps margin) and hold
(5 ps margin) at 1000 ps on the extracted start database, legalizes only
new and resized cells, copies the edits by name onto a clean copy of the
start, routes the changed nets while every other routed net is held as
special wiring, and ends in fill, extraction, GDS and views. Figures are at
1000 ps, setup at SS and hold at FF:

=============================== =========== ============ =========== ==========
Figure                          Lane D12    Lane B1,     Lane B1,    Engine B2,
                                            edits        routed      edits
=============================== =========== ============ =========== ==========
Setup (ps), failing endpoints   +0.4 (0)    +20.2        -33.1 (18)  +0.8
Hold at FF (ps), failing        -4.4 (1)    +5.2         -30.1 (7)   +5.2
Cells touched, of 3% allowed                146 of 1,422             101 of 816
Router violations               0                        4           stopped
SLVT share                      0.1%                     0.3%        0.6%
=============================== =========== ============ =========== ==========

The lane's round added 60 cells, swapped 83 thresholds, changed 3 drives
and moved 10 cells (0.31% of 47,431). Its route took 3,857 s and rerouted
the 161 changed nets and 664 neighbours whose wires crossed a changed
cell, and those neighbours lost the slack: the 37-load net of
``place6686`` lost 67 ps of setup, and the output net of
``dec_flit[87]_reg`` lost 19 fF and with it the hold at the ejection queue
macro. The engine's route (B2) was stopped in its 11th pass with 44
violations, one thread being too slow to finish, so the engine has no B0
database. The lane's B0 sign-off (SB1, with its own configuration and
``[frozen]`` table) passed lock, design, equivalence, frozen (ports, logic,
clock tree, pins, pin order, outline), crossings, bench, mutants, coverage
and gate-level simulation before it was stopped, and failed slack, routing
(about 150 spacing markers between rerouted and held nets, which the
router did not see because held nets are special wiring), LVS (3 shorts),
DRC and slew (22 pins, 378 ps). Holding the other nets as special wiring
does not work as built; the next round releases only the nets that the
router's markers name, or keeps to threshold swaps of the same footprint.
``make handoff REVISION=base LEVEL=niu_lane`` built all twelve hand-off
files on D12; nothing else of the hand-off was run.

Threshold swaps only (B3, SB2)
------------------------------

Because B1 lost its slack in the route of its changed nets' neighbours,
the round now swaps thresholds only, with cells of the same footprint
(``repair_timing -sequence vt_swap -match_cell_footprint``), so that no
wire is taken up, and the route step passes a round that changed no cell
footprint or net straight on. Hold is not repaired in the round: it does
not depend on the period, and the base meets it. The base partitions are
placed and routed against 1000 ps already, so the round only has to buy
the setup margin of 20 ps that the B0 settings ask for.

On the engine's base D15 (signed off as SO20), ``make b0 LEVEL=niu_engine``
ran the round (B3) in about two minutes:

.. code-block:: text

   niu_engine round 1, 1000 ps               start     finished
   setup WNS at SS (ps)                        1.8         20.0
   hold WNS at FF (ps)                         1.2          1.2
   SLVT share (%)                              0.0          0.3
   threshold swaps                              72
   cells touched                                72
   3% of the base                              781
   share touched                             0.28%
   router violations                             0

Its B0 sign-off, ``signoff run signoff/niu_engine_b0.toml --record`` (SB2),
ends SIGNOFF PASS with 29 checks passed: setup +17.9 ps at 1000 ps, hold
+1.9 ps at FF, the frozen table (ports, logic, clock tree, pins, pin
order, outline) and both goals (period and the share of changed cells).
The lane's and the top's rounds have not run on this round script.

On the lane's base D16 (sign-off SO21) the round (B4) swapped 268 cells at
first and legalized them, which moved 92 of them, so that their nets and
881 neighbours were to be routed again; its route was stopped. The round
now keeps every cell in place and checks that no swap changed a cell's
width, and it gives back the swaps that take a hold path at FF below zero
(5 on the lane). Run again, B4 swapped 263 cells (0.55% of 47,988) for
+20.1 ps of setup at 1000 ps and +0.6 ps of hold on the round's own
extraction, with no cell moved and no net routed. Its B0 sign-off (SB3)
passes 27 checks, among them equivalence, the frozen table, routing, LVS,
DRC and both goals, and fails on the base's misses: hold by 7.7 ps at FF on
22 refill chain endpoints, slew on 63 pins of one net, and the output
``drain_out_beat_data[105]`` by 0.16 ps of setup (rows
``niu_lane_b0:slack`` and ``niu_lane_b0:electrical``).

Finishing from the edited database (B9, B10)
--------------------------------------------

A round of threshold swaps routes nothing, yet its finish read the block
back from the round's DEF. DEF carries no module hierarchy, and the top
keeps its transmit, injection and register units as modules: read back from
DEF after a reroute (trial X33), its extraction left 9,527 drivers
unannotated and 2,946 partly annotated, against 347 and 0 on its own
database. A round that changed no cell and no wire now finishes from its
edited database, and the clock reroute stage stops on a block with module
hierarchy instead of routing it through DEF. The partitions have no module
hierarchy, so their rounds were run again on the same bases to confirm the
finish: the lane's (B9, on D23) swaps 165 cells (0.34%) for +20.1 ps of
setup and +1.1 ps of hold at 1000 ps, as B8 did, and the engine's (B10, on
D19) 83 cells (0.32%) for +20.5 ps and +1.5 ps, as B5 did.

The top's round (B11, B12)
--------------------------

On the top's D25 the round swapped 26 thresholds and changed one cell's
drive at the same width (27 cells, 0.11% of 24,077), for +20.6 ps of setup
at 1000 ps on the round's own timing. The drive change altered a footprint,
so the round's route step took up that cell's nets and their neighbours,
and the finish read the block back from DEF, which carries none of the top's
module hierarchy; the finish's own timing then read hold at -29.5 ps at FF
at 1,055 endpoints, against -0.6 ps at 3 on the base. The round now gives
every drive change back, keeping the cell's new threshold at its old drive,
as the timing ECO of the base does. Run again on D25 (B12), it gave back
the one drive change and kept 27 threshold swaps (0.11%), with no net to
route: +20.2 ps of setup at 1000 ps and -0.6 ps of hold at FF at 3
endpoints on the round's own timing, as on the base before the round. The
partitions' rounds B9 and B10 changed no drive, so the give-back leaves
them as they were.

Both rounds' sign-offs (SB10 on B11, stopped, and SB11 on B12, stopped)
failed the crossings check on the register port: the top's B0
configuration still named its crossing registers as they were before the
top kept its units as modules (``request_reg`` for
``u_reg_port/request_reg``). The configuration now names them as the base's
does. SB12 on B12 passes 25 checks, crossings, frozen, goals, routing, LVS
and DRC among them, and fails on the base's two timing misses (hold -4.07 ps
at SS at 4 mesh ejection endpoints, port register skew 55.3 ps against
50 ps at 1000 ps). Its power, IR and levels checks could not run: the
configuration reads the partitions' B0 results from the folders that
``make signoff`` writes, and this revision's partition runs went to SB8 and
SB9.

The top's round on the signed-off base (B13 to B15)
---------------------------------------------------

The partitions' passing B0 runs SB8 and SB9 were copied into the folders
that the top's B0 configuration reads, so that power, drop and levels
could run. On D26 (the ECO's clock step on D25's route) the round B13
swapped 41 thresholds for +20.0 ps of setup at 1000 ps, and its sign-off
SB13, stopped after LVS and gate-level simulation, passed slack, port
register skew and power, and failed the drop on the old straps (1.66%
and 1.67% at the revision's higher workload power). On D27 the round B14
swapped 25 thresholds (0.10%, +20.4 ps), and SB14, stopped after LVS,
failed only port register skew: 50.8 ps against the revision's 50 ps at
core 3's leading transmit entries, which the base had kept within its
52 ps. The base's timing ECO then moved those branches too (X40, D28).

On D28 the round B15 swapped 36 thresholds and gave back two drive
changes (36 of 24,140 cells, 0.15% against 3%), for +20.4 ps of setup at
1000 ps and +1.2 ps of hold at FF on its own timing, with no net to route.
Its sign-off SB15 gives SIGNOFF PASS on all 30 checks that apply: +20.4 ps
of setup at SS at 1000 ps, +1.6 ps of hold, port registers within 42.7 ps
of their mean against 50 ps, a drop of 1.18% and 1.31% at the revision's
workload, 0.15% of the base's cells changed, and the levels check on the
partitions' own passing B0 runs. DR12 on B15 finds no failing endpoint,
and scan shift passes 25 of 25 chains. Flat timing of B15 with B9 and B10
passes at FF and fails at SS on spread (129.9 ps) and on setup at
1000 ps (-12.3 ps, ``clock_insertion`` and ``flat_timing``).
