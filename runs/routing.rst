Partition routing
=================

The partitions route on M2 to M6, with a quarter of every layer held back
for the detailed router and half of M2, whose tracks the cell pins crowd.
The routing stages are ``flow/lib/global_route.tcl`` (5_1_global) and
``flow/lib/route.tcl`` (repair on the global route's parasitics, then
detailed route), and ``flow/lib/final.tcl`` fills the rows, extracts the
parasitics and writes the database, netlist, DEF and GDS.

Engine: AXI pins packed over the memories (G1)
----------------------------------------------

The first global route of the engine (after clock run K6) did not clear
its overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3              214416        152142           70.96%             0 /  4 / 95
  M5              174032         87180           50.09%             0 /  6 / 314
  Total           766456        386157           50.38%             9 / 10 / 511

The congestion report put almost every overflowing cell between x = 20 and
35 um and y = 100 and 120 um, at the west side of the memory stack, on nets
of ``axi_rdata``, ``axi_wdata`` and the reorder buffer's data. The pin
placer had packed the 690 AXI pins into the middle 88 um of the east edge
(``axi_r*`` into 34 um), right over the stack, so every one of them turned
down through M5 and M3 beside the memories. The engine's floorplan now
spreads the AXI pins evenly over the whole east edge (0.192 um apart,
between the supply straps).

Lane: repair at global route (R1)
---------------------------------

The lane's global route (after clock run K7) had no overflow at all, and
read -85.5 ps of setup and -23.4 ps of hold on its parasitics. The repair
that followed (``repair_design``, then setup and hold repair) made both
worse, -164.3 ps and -38.8 ps, so the detailed route now starts from the
global route with setup and hold repair alone, and hold may add at most 2%
of the cells there.

Lane: macro pins on the router's worker boundaries (R1)
-------------------------------------------------------

The detailed route of R1 ran for 50 minutes on 4 threads and stopped::

  Failed to find a path between pin u_staging.bank\[2\].u_bank.u_macro/rd_out[0] and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net u_staging.bank\[2\].u_bank.read_data\[0\]
    in worker of routeBox ( 67830 0 ) ( 71820 3990 ).
  Error: route.tcl, 40 DRT-0255

All 31 failing pins belong to the two east banks (21) and the two
ejection queue halves (8) plus two clock leaves beside them, and every one
lies at x = 67.83 um or 35.91 um, which are exactly 17 and 9 routing cells
of 3.99 um from the die's corner. The west banks, mirrored, have their pin
column at 17.8 um and routed. A detailed route that stops now still writes its database
(``5_route_failed.odb``) before the stage fails.

The second route (R2) moved the routing grid's origin 1 um into the die,
so that every memory pin column would lie inside a routing cell. Its
global route again had no overflow and the same -85.5 ps on its
parasitics, and repair took setup to -90.1 ps and hold to -55.7 ps, where
hold repair reached its 2% limit. The detailed route then stopped at
once, because the shifted grid left the pins on the die's edges outside
every routing cell::

  [ERROR DRT-0218] Guide is not connected to design for net ej_flit[105]

The shift is taken out again. The next attempt moves the east bank stack
and the ejection queue off the router's 3.99 um worker boundaries in the
lane's floorplan instead.

Engine: a connectivity check stops the router (G2)
--------------------------------------------------

The engine's global route after the AXI pins were spread (G2) had no
overflow. Repair on its parasitics took setup from -123.3 ps to -76.1 ps
and hold from -47.4 ps to -22.5 ps, where hold repair reached its limit
of 2% added cells (RSZ-0060). The detailed route on 4 threads then
stopped in its last step::

  INSTTERM: (INST/CELL/TERM/NET) u_descriptor.u_descriptors.u_macro_4453 TIEHIx1_ASAP7_75t_R H net4451
  [ERROR DRT-0206] checkConnectivity error.
  Error: checkConnectivity break, net net4451

The broken net ties ``wmask_in[49]`` of the descriptor memory high. Its
tie cell stands 4.6 um west of the memory, and the break is at the via
stack that reaches the pin, 0.1 um inside the memory's west edge. The
router was run again on 8 threads from the same global route and stopped
on the same net, so it is not a matter of threading. The memory's write
mask inputs are all tied high through 64 tie cells; the next step is to
find why this one pin has no clean access, and to keep ties off the
memory's pin column if that is the cause. The engine has no routed
database yet.

Memory pins on the routing tracks
---------------------------------

The detailed router warned that 208 to 267 pins of some memories had no
pin on the routing grid (DRT-0418): every memory that stood with its
corner on the core's lower edge, 1.08 um up, or at a height the stack
arithmetic gave. The memories' pins are 24 nm squares on M4 every 48 nm,
so they meet the M4 tracks (pitch 48 nm, offset 12 nm) only when the
memory's corner stands on a multiple of 48 nm. The tie net that stopped
run G2 went to one of them, and the two east banks of R1 were of the same
kind. The floorplan now moves each macro the least distance, at most a
few tens of nanometres, that puts every pin centre on a track of its own
layer, and keeps a memory's pin column 0.1 um off the router's worker
boundaries (multiples of 3.99 um). At the top the same step puts the
partitions' M5 and M6 pins on the top's tracks. No memory pin has been
reported off the grid since.

Edge pins at their layer's width
--------------------------------

The first detailed routes after the memories were aligned (G3 on the
engine and R3 on the lane) ended their first pass with 17,305 and 26,682
violations, of which 2,658 and 1,509 were M6 rectangles-only markers
(``Rect Only``) and few lay anywhere else on M6. The partition's M6 edge
pins were drawn 64 nm tall, and the chain pins 400 nm tall and 64 nm
wide, while the M6 width table allows 32, 160, 288, 416 and 544 nm. The
32 nm wire that runs on from such a pin turns the union into an L or a T,
which the router cannot repair. Both routes were stopped, and the pins
on M6 are now 0.4 um long and 32 nm tall, the clock pins on M5 24 nm wide.
The detailed route now stops after 24 passes, so that a block which does
not converge still leaves a database to read.

First routed partition (D1)
---------------------------

The engine's detailed route of G5 finished after 11 passes and 236
minutes on 4 threads with no violation left (14,624 after the first
pass, 9 from the ninth on). Fill, extraction and the stream to GDS
followed (``make final``). On the extracted parasitics at SS and 1000 ps
the engine reads -99.9 ps of setup and +4.7 ps of hold, with 27,310 cells
at 65.1% utilization. The worst paths run from ``axi_arready`` and
``axi_awready`` into the enable of a queue's head clock gate, the gating
check already seen after the tree (K9), and are about 58 ps short of the
sign-off period of 1041.6 ps. No sign-off run, timing ECO or abstract has
been made from this database yet. The lane's route (R4) was in its eighth
pass with 2 violations when this was written.

Lane routed (R4, D2)
--------------------

The lane's detailed route of R4 finished in 13,394 s on 8 threads with 2
violations, after 23,148 in the first pass, 6,526 in the second and 682
in the fourth. The two left are an M3 spacing between a signal and VSS at
(23.03, 189.00) um and an M5 spacing at the south edge between the clock
pin and the wire that leaves the refill pin beside it (43.37 to 43.39 um).
The router reached 17 to 18 GB on this block. Fill, extraction and the
stream to GDS followed (run D2, ``make final``): -79.9 ps of setup and
+25.2 ps of hold at 1000 ps on extracted parasitics, 47,479 cells at
59.5%. The worst path is the drain output mux of ``drain_select_fanout``
in ``signoff/pending``: the select register drives about 220 loads through
four buffers, and the last AOI22 drives 33 fF of wire with a 418 ps edge
into the output register.

Timing ECO on the routed partitions (X1, X2)
--------------------------------------------

``make eco`` on the lane's routed database (X1) repaired slew and load,
then setup and hold on the extracted parasitics: slew repair added 9 buffers
on 13 nets, setup went from -79.9 ps
to +0.3 ps with 90 resized cells, and 249 hold buffers brought hold to the
10 ps margin. Of the 709 nets whose pins changed, the detailed route found
803,110 violations in its first pass, which ran like a full route (20
minutes to half the die, 18.7 GB), and OpenROAD then stopped with a
segmentation fault after ``checkConnectivity break`` on
``drain_in_beat_data[35]``. No database was written. The same stage on the
engine (X2) was stopped at once, since its route would have taken as
long. Both partitions therefore stand as routed (D1, D2), and their misses
are listed in ``signoff/pending``. The stage stays in the flow, with slew
repair added ahead of setup repair.

Top global route (G6, G7)
-------------------------

The top's global route of K20 with 30 congestion iterations (G6) ran its
overflow iterations for 110 minutes on one thread, round after round, and
was stopped. The same route with two iterations (G7, six minutes) ends
with 166,036 of overflow: 84,639 on M2, 35,767 on M3, 31,041 on M4, 7,115
on M5, 7,395 on M6 and 79 on M7, with 30.5% of all resources used and M7
at 6.7%. Sorted by place, nearly all of it lies in grid cells inside the
partitions' outlines, where the abstracts leave no capacity below M7, and
is spread from the outline up to 40 um in; the side channels, the north
strip and the south channel themselves hold only about 1,100 of it. The
strips stay within their tracks (``make strip-usage``: peak use 51.8%,
89.5% and 75.7% of M2, M4 and M6 in the north strip, 38.3%, 78.2% and
64.5% in the south channel). The side channels came out 9.6 to 9.8 um
wide, against about 11.7 um in the Design Plan, and carry too few
vertical tracks for the partitions' side pins whose nets run to the
strips. Timing on this route is -467.3 ps setup and -219.6 ps hold, on
the router's estimate through the overflow. Excerpts are in
``reports/niu_top_5_1_global.txt``.

A trial with wider channels (T5, K21, G8) placed, clocked and routed the
top globally on a die widened at 2:1 to 457.92 x 228.96 um, which gives
side channels of 11.988 um and strips of 15.39 um; the strip width of
15.4 um was set in a scratch copy of the flow and is not committed, since
it breaks the strips' 12 um. Placement gave +1.6 ps, the tree -160.2 ps
and -167.4 ps, and the global route, with two congestion iterations,
125,685 of overflow (M2 72,601, M3 20,046, M4 21,809). Widening the
channels by 2.3 um took a quarter of the overflow away, so their width is
not the main cause.

The cause lies in the placement. The placer counts wire length straight
across the partitions, while the top has no horizontal layer over them,
and of the top's 21,778 cells about 10,800 (taps left out) stand in the
side channels between the strips. On G7's database 803 of 25,081 nets
have pins on both sides of a partition. One of them runs from an inverter
in the channel between lanes 0 and 1, at (99.9, 107.1) um, to the output
buffer of a mesh port on the west edge at (3.7, 95.2) um: its only legal
way goes up a channel, along a strip and down the west channel, and the
global route takes it through lane 0 instead. The candidate fix is to
hold each of the top's units to its region of the Design Plan's
floorplan (ejection and transmit in the north strip, the mesh ports'
logic in the west channel, refill and the register port in the south
channel, AXI in the east channel) by placement regions, and to judge it
at global route.

A first try at those regions (T6) held the cells named after the top's
units (1,117 of the ejection and injection units to the west channel,
2,120 of the transmit buffers to the north strip, 107 to the south
channel and 635 of the AXI slices to the east channel) by inclusive
placement regions between the strips; unnamed gates stayed free. Global
placement stopped with RePlAce divergence (GPL-0307), with and without
its routability mode, so the trial has no placement to judge. It ran in a
scratch copy, and the flow has no regions yet.

Partitions rebuilt with memory straps (D3, D4)
----------------------------------------------

The static drop of both partitions peaked at a memory (1.79% and 1.91% in
SO3 and SO4), because the core's M5 straps, one pair every 5.4 um, crossed
a two-port macro only once or twice for each net, and every milliampere of
the memory went down through those few via stacks onto its M4 bars. The
memory grid now adds M5 straps every 1.08 um over each memory and joins
them to the M4 bars and the M6 straps (192 vias under the descriptor
macro at the floorplan, against 23). Both partitions were rebuilt with it
from synthesis.

============ ========= ========= ========== ============ ==========
Run          Level     Threads   Route      Violations   Setup, hold
                                 time (s)   left         at 1000 ps
============ ========= ========= ========== ============ ==========
D2 (before)  lane      8         13,394     2            -79.9, +25.2
D3           lane      8         11,047     1            -71.2, +22.3
D1 (before)  engine    4         14,160     0            -99.9, +4.7
D4           engine    4         15,508     0            -103.6, +12.6
============ ========= ========= ========== ============ ==========

The lane's remaining marker is the M5 spacing at its south edge between
the clock pin and the refill pin beside it (43.42 um), which D2 also had;
sign-off's own router check finds no violation on D3 (run SO5). The
lane's drop fell to 0.50% on VDD and 0.48% on VSS at the ejection queue
memory (SO5). Worst setup stayed within a few picoseconds of the earlier
routes, but the total grew (lane -4.0 ns against -1.8, engine -5.2 against
-2.4), and DR12 now fails on both (``make dr12``: lane 2,364 cells on the
worst paths of 468 failing endpoints against 1,446, engine 1,305 on 273
against 832). Scan shift passes through all four chains of each
(``make scan-shift`` on D3 and D4).

Top placement against the strips (T7 to T16)
--------------------------------------------

These trials place the top on views of the rebuilt partitions' placements
(L9 and E11, written with ``ABSTRACT_FROM=3_place``), so their timing is
an estimate, and judge each change by a global route with three
congestion iterations and no clock tree. Overflow is the router's total;
the congestion report lists at most 20,000 grid cells, and the shares
below are taken from that list.

===== ===== ====================================================== ========== ==========
Place Route Change                                                 Placed WNS Overflow
===== ===== ====================================================== ========== ==========
T7          hard placement blockages over the four channels        stopped    
            between partitions (DPL-0036 on 27 repeaters)
T8    G10   soft blockages instead                                 -34.2 ps   101,504
T9    G11   transmit heads merged in a chain (RTL)                 -56.0 ps   72,814
T10   G12   AXI ports level with the engine's pins, density 0.40   -120.7 ps  86,307
T11   G13   core receive ports above their lane pins, density 0.62 -237.7 ps  62,378
T12         transmit buffers held in the channels during global    stopped
            placement (GPL-0305, four variants)
T13   G15   transmit buffers moved into the channels after it      -392.4 ps  252,963
T14   G16   and their ports over the channels, incremental         +3.9 ps    78,141
            placement after the move
T15   G17   merge stages moved into the channels too               -209.2 ps  106,844
T16   G18   T14 as committed                                       +3.9 ps    78,106
T17   G19   top 40 um of each channel left open for the read       -89.4 ps   76,657
            multiplexers
T18   G20   T16 with the lane's north pins spread over its whole   +4.7 ps    81,424
            edge in a copy of its LEF
T16   G21   T16 with ten congestion iterations                     +3.9 ps    71,920
===== ===== ====================================================== ========== ==========

With soft blockages the top's cells left the channels between
partitions (143 repair buffers stayed there, against about 10,800 cells
on G7), yet the route still overflowed inside the lanes. The nets that
crossed most overflowing cells were ejection bus bits, whose only legal
route runs along the north strip. Counting the nets that cross a line
across the north strip on T11's placement gave 560 to 594 over lane 0
and 486 to 556 over lane 1, against about 477 tracks after the router's
reserve (half of 307 M2 tracks, three quarters of 247 M4 and 185 M6
tracks). At x = 75 um on T11 they were the ejection bus (132), the
transmit buffer of core 0 with its port inputs (289) and the merge chain
(93).

The transmit heads had met in one 512-bit multiplexer at the west edge,
so four flit buses ran along the strip. The merge chain (T9) keeps one
stage beside each buffer and took 28,690 off the overflow. Aligning the
AXI ports with the engine's pins cleared the vertical overflow of the east
channel and the engine (4,584 listed cells on G11, 0 on G12), but the
lower density of T10 spread the strips' cells and was reverted in T11.

The transmit buffers (530 cells a core) could not be held in the
channels during global placement: with placement regions, and with the
cells fixed beforehand, RePlAce diverged each time (GPL-0305), the
overflow stalling at 0.245 while the penalty grew. Moving them after
global placement works, but only with their ports above the channel and
an incremental placement of the rest (T14), which also took placed slack
from -237.7 to +3.9 ps. The read multiplexers of the buffer then gather
at the channel's mouth, where M4 in the north strip needs 253 of its 247
tracks at x = 99.8 um (``make strip-usage`` on G18; peak M2 64.5%, M6
80.0%; south channel M2 43.2%, M4 80.6%, M6 65.6%). Moving the merge
stages into the channels as well (T15) made the chain turn down and up
again and was reverted. Leaving the top 40 um of each channel open (T17)
let the read multiplexers follow the buffer down, but took only 1,449 off
the overflow and cost 93 ps of placed slack, so it was reverted too.

On G18 the overflow lies in the lanes within 10 um of their north edges
(11,414 vertical, 4,884 horizontal of the listed cells) and deeper
inside them (12,374), on the ejection bus and at the transmit buffers'
channel mouths. The same placement routed with the router's reserve
lowered to 10% above M2 and 30% on M2 overflows by 34,723, so the
strip's tracks alone do not close it either. The flow's stages from the
clock tree on have not been run on these placements, and the top stays
without a route that DR10 accepts. The lane's north pins stand in 26 um
of its 86.8 um edge (x = 28.6 to 54.6 um in the lane's LEF, the 128
ejection flit pins in 12 um between them), so every one of the ejection
bus's 140 nets drops into the same narrow band of each lane, with the
receive nets rising beside it. A trial with those pins spread evenly over
the edge in a copy of the lane's LEF (T18, G20) overflowed by 81,424,
so the narrow band is not the cause either, and the partitions keep their
pins. The committed placement T16 routed with ten congestion iterations
in place of three (G21, 16 minutes) still overflows by 71,920, so what is
left is not a matter of the router's effort: the top's cells and nets
still need more horizontal tracks in the north strip than it has, and
the next trials are to be judged on that count before any route.

The north strip on T16 had the transmit buffer of core 0 stacked in the
channel and its read multiplexers gathered at the channel's mouth. The
picture of T22 below replaces it.

Transmit buffer logic found by connectivity (T19 to T22)
--------------------------------------------------------

From T19 on, the top is placed on the views of the routed partitions D3
and D4 (``make abstract``), so the figures below are estimates on those
views. Sorting G18's overflow by net showed that the transmit buffers'
own nets carried most of it: the script had moved only the registers
into the channels, since only they keep the buffer's instance name after
synthesis flattens it, and the read multiplexers and pointer logic
(``_15699_`` and the like) stayed in the north strip above lane 2, 50 um
from their registers. Each register's output then crossed the strip to
reach its multiplexer.

``block_place_cells`` now grows each buffer's set from its registers: a
cell joins when every input comes from a member or from that core's
transmit ports, so that the read multiplexer follows its registers into
the channel (1,346 to 1,609 cells a core against about 530). Bits of the
four entries still sort side by side, now that the register names are
matched correctly. The merge stages were then tried in the channel's
rows (T20) and in the strip straight above the channel (T21). Both
lengthen the combinational path from core 3's buffer through the merge
chain to the injection register, and both were reverted.

===== ===== ======================================================== ========== ========= ==========
Place Route Change                                                   Placed WNS GR WNS    Overflow
===== ===== ======================================================== ========== ========= ==========
T19   G22   buffer cells found by connectivity, merge stages placed  +2.3 ps    -110.2 ps 32,960
T20   G23   merge stages in the channel's top rows                   -264.6 ps  -390.6 ps 46,370
T21   G24   merge stages in the strip above the channel              -320.4 ps  -454.6 ps 48,682
T22         T19 as committed, with clock tree K24                    +2.3 ps
===== ===== ======================================================== ========== ========= ==========

On G22 the overflow inside the partitions fell from 31,542 on G18 to 16,816 of
the listed grid cells, and what remains is the ejection bus into lanes 1
to 3 (80 of the 400 nets that carry most of the overflow), the transmit
heads between each buffer's channel and its merge stage, which the
placer sets 60 to 100 um west of the channel, and the merge chain itself.
G22 is still far from the zero overflow that DR10 asks for.

G26 routes T22 again without a tree, for ``make strip-usage``: 32,723 of
overflow at -139.8 ps, and in the north strip M2 54.4%, M4 103.2% (255 of
247 tracks at x = 195.5 um, the mouth of core 1's channel) and M6 77.8%
at their peaks, against 43.5%, 74.6% and 60.8% in the south channel. The
picture shows why the peak stands at the channels' mouths: the buffers
that placement repair puts on the transmit ports, added after the move,
spread in a wedge over each mouth, where the ports are.

.. figure:: images/niu_top_3_place_north_strip.png

   The north strip over lanes 0 and 1 (x = 40 to 220 um) on T22, with each
   transmit buffer and its read multiplexer in the channel east of its
   lane, and the port buffers in a wedge above the channel's mouth.

The first clock tree on T22 (K24) ended at -56.2 ps and -25.7 ps of hold
after repair, with 9,081 hold buffers (19,085 cells placed, 29,193 after
the tree), because its padding did not converge: the partitions' branches
came to 581 to 691 ps and the top's own registers to 346 to 779 ps at SS,
as in K20 (``clock_tree.rst``). Its global route with three congestion
iterations (G25) overflowed by 153,322 at -1,121.0 ps, against 32,960 on
G22 without a tree. The hold buffers fill the strips and channels, and the
ejection bus is again the largest share: one of its nets ran at y = 129 um
through lanes 2 and 3 on M2 and M3, where the views leave no capacity.
K25, a trial of the tree on T23 (``clock_tree.rst``), still added about
3,000 cells in its repair, stopped at the buffer limit, and its global
route G27 overflowed by 137,295 at -753.1 ps. K26, with the register tree on
a root of its own, needed 6,870 hold buffers, and its global route G28
overflowed by 162,573 at -989.8 ps. The route stage of K24 was
stopped during its repair, before detailed routing, because a detailed
route is only started on a global route without overflow and with timing
nearly met. The top therefore still has no detailed route, GDS or sign-off
run.

Timing ECO by threshold swaps (X3 to X6)
----------------------------------------

The timing ECO (``make eco``, ``flow/lib/eco.tcl``) now changes only the
threshold voltage of cells on the routed database. Every flavor of an
ASAP7 cell has the same footprint and pins, so no wire moves and no net
is routed again, which avoids the detailed route that stopped X1. Setup
repair uses the resizer's threshold move alone (``repair_timing -sequence
vt_swap``), with SLVT read for the first time in the flow. Hold is then
repaired by a script that gives each cell on a path failing at FF the
next slower threshold, when that cell keeps 40 ps of setup slack at SS.
A cell that the threshold move also made larger (one INVx1 to INVx2 on
the engine) gets its old size back at the new threshold.

The first rounds (X3 on the lane, X4 on the engine) wrote the database
from the session in which the swaps were made. The global router, which
must be started there or the resizer stops with a segmentation fault in
``grt::GlobalRouter::addDirtyNet``, had taken up the wires of every net
on a swapped cell: the final stage then extracted 49,316 nets of the
lane's 49,528 (41 ps of clock-to-output and no wire on
``rx_flit[86]_reg``), and read -46.6 ps of hold that is not there. The
stage now applies the same swaps to a second copy of the routed database,
read apart from the router, checks that each swapped cell keeps every
routed pin, and writes that copy (X5, X6).

====== ========== =========== ======= ========== ========= ==========
Run    Level      Swapped     SLVT    Setup (ps) Hold (ps) Final run
====== ========== =========== ======= ========== ========= ==========
D3     niu_lane   (routed)    0.0%    -71.2      +22.3
X5     niu_lane   51 + 14     0.1%    -0.9       +24.2     D5
D4     niu_engine (routed)    0.0%    -103.6     +12.6
X6     niu_engine 185 + 0     0.7%    -31.1      +12.6     D6
====== ========== =========== ======= ========== ========= ==========

Setup and hold are the final stage's figures at 1000 ps on extracted
parasitics at SS (``reports/niu_lane_6_final.txt``,
``reports/niu_engine_6_final.txt``); swaps are counted as setup plus hold
moves. The ECO took 272 s on the lane and 117 s on the engine. The
engine's worst path is the output ``axi_wdata[10]``, whose register's
inverter drives 21.8 fF of wire with a 246 ps edge. Its larger size, which
the threshold move had chosen, would have met the path, but would also
have moved pins under routed wires.

A slew round on the swapped databases was tried outside the committed
flow (X7 on the engine, X8 on the lane): ``repair_design`` on fresh
extracted parasitics changed 33 nets of the engine and 56 of the lane,
whose wires were taken up before ``global_route -end_incremental`` and
``detailed_route``. Every other net kept its wires, yet the router's first
pass worked through the whole engine and stood at 522,986 violations at
30% of it after 3.6 minutes, as X1 had done. Both were stopped, and slew
stays open on both partitions (``signoff/pending``).

Transmit path in the channels (T24 to T30)
------------------------------------------

A map of G26's overflow by grid cell, with each net sorted by its
driver, showed that the transmit path carried most of it: the heads from
each channel to a merge stage that the placer set 40 to 100 um away
(8,298 of the listed overflow), the buffers' control nets (5,379) and the
merge stages (3,516), against 3,780 for the ejection bus. The injection
registers stood over lane 1 (x = 133 to 186 um), because the mesh ports
sat in the middle of the west edge, so the chain ran east to them and
their outputs ran back west along the same strip. Five changes followed,
each judged on a global route without a clock tree:

* Each merge stage is moved after global placement into a band of the
  north strip beside its channel's mouth (T24 west of it, T25 east of it,
  clear of the transmit port buffers and the lane's pins).
* The mesh ports stand in the 40 um of the west edge below the north
  strip, so that the ejection bus and the chain each pass along the strip
  once (T26).
* The RTL holds each popped head for one cycle in a register beside its
  buffer and merges the four hold registers with an OR, so that neither
  the arbiter's choice nor the buffer's read multiplexer shares a cycle
  with the 400 um of the chain (T27 to T29, the Design Plan's Transmit
  section). The hold registers first stood in the merge stage's kept
  module (T27), which left them off the scan chains and was discarded.
  They take the name of the bus that they drive (``tx_held``), which the
  placement script first missed, so T28 left them where the placer put
  them, west of the mouth. T29 moves them, with the gates that only feed
  them, into the channel behind the entries of their bit.
* The buffer fills every other row of the channel (T30), since its own
  nets crowded the fully packed channel in T29.

Their global routes are G31 to G37 in the run table, in the order of the
placements below, each with three congestion iterations.

===== ============================================================ ========== ========= ==========
Place Change                                                       Placed WNS GR WNS    Overflow
===== ============================================================ ========== ========= ==========
T23   committed before (G26 is T22, the same placement)            +3.1 ps    -139.8 ps 32,723
T24   merge stages in a 40 um band west of each mouth              -83.4 ps   -248.2 ps 60,986
T25   merge stages in a 24 um band east of each mouth              -65.8 ps   -159.5 ps 29,605
T26   T25 with the mesh ports at the north end of the west edge    -74.3 ps   -180.5 ps 26,105
T27   hold registers and select in the merge stage (discarded)     -80.6 ps   -209.5 ps 65,153
T28   hold registers and OR chain, hold registers left to placer   +3.0 ps    -111.2 ps 67,291
T29   T28 with the hold registers in the channel                   +3.0 ps    -74.2 ps  34,180
T30   T29 with the buffer on every other row of the channel        +3.0 ps    -93.8 ps  5,934
===== ============================================================ ========== ========= ==========

In T24 the merge band stood over each lane's pin band, where the
ejection bus drops into the lane and the receive bus rises, and the
overflow doubled. In T27 and T28 the overflow gathered west of each
mouth, where the placer had put the hold registers. T30 keeps the timing
of T28 and takes the overflow without a tree from 32,723 to 5,934, most
of what is left at the channels' mouths.

Transmit path after the OR chain (T31 to T34)
---------------------------------------------

T31 placed the OR chain as first committed, and K32 clocked it with the
hold registers at the common target. They capture the entries through
the read multiplexer alone, so hold repair put a hold cell on every bit,
and G38 overflowed by 68,419. The hold registers now lead with the port
registers (``clock_lead_branches``). Two placement trials followed,
each judged on a global route without a tree:

* T32 fills every third row of the channel with the buffer in place of
  every other row. G40 overflowed by 6,498 against 5,934 for T30 (G37),
  so the step stays at two rows.
* T33 starts and ends the scan chains' runs at the north end of their
  columns, so that the hops between columns stay out of the south
  channel (``scan_north_ends``). G41 overflowed by 5,242 at -117.7 ps.
  The same route with twenty congestion iterations (G42) overflowed by
  12,633, so the top keeps three.

T34 places the committed flow at +3.7 ps with 19,880 cells. Its clock
tree (K33) padded toward 676, 713 and 739 ps in its three passes, a
target set by the engine's clock pin, which the trunk reaches at about
400 ps. Repair ended at -258.1 ps of setup and -13.1 ps of hold with
24,420 cells. The worst path ends on the ejection bus into a lane, whose
net ``ej_flit[98]`` was left without buffers after repair, a
``CKINVDCx16`` driving 124 fF. Hold cells went mostly to the far port
registers: core 3's transmit entries 516, core 2's 431, core 1's 260,
the AXI read slices 265 and write slices 234, the drain chain 120.

Its global route (G39) overflowed by 40,523 at -385.4 ps. A map of the
overflow by region placed most of it at the mouth of channel 0 (the
east half of lane 0 and the west of lane 1, y = 140 to 210 um) and at
the engine's north-west corner beside channel 3, where the transmit
buffers, the tree's pads and the hold cells meet, with thinner lines
along the scan hops between columns. Without the tree the same
placement overflows by about 5,000 (G41), so the clock stage, not the
placement, now adds most of the overflow.

Top rebuilt on the rebuilt partitions (T35 to R7)
-------------------------------------------------

A machine that had lost its build folder rebuilt every level from the
committed files. Both partitions came through synthesis, placement,
clock tree, route, timing ECO and final stage again at four threads
(D7 and D8), within 2.1 ps of the earlier runs but not bit for bit:

====== ========== ========== ========= ========== ========= ===========
Run    Level      Setup (ps) Hold (ps) Run before Setup     Hold
====== ========== ========== ========= ========== ========= ===========
D7     niu_lane   -1.5       +24.5     D5         -0.9      +24.2
D8     niu_engine -33.1      +10.5     D6         -31.1     +12.6
====== ========== ========== ========= ========== ========= ===========

The figures are the final stage's at 1000 ps on extracted parasitics at
SS. No sign-off run was made on D7 or D8, so SO7 and SO8 (on D5 and D6)
remain the partitions' sign-off record.

On their views the top placed at +1.4 ps (T35). Its tree (K34) padded
toward 679, 712 and 744 ps with 726 pads, and repair ended at -232.6 ps
of setup and -24.3 ps of hold, the hold repair stopping at its buffer
limit (RSZ-0060) after 3,107 hold cells. The worst path is the one of
K33. Setup repair removed the buffers of the ejection bus into lane 3,
so one inverter drives the whole branch::

     4  120.6   29.3   23.2  836.0 ^ _17489_/Y (CKINVDCx16_ASAP7_75t_L)
              2366.7  786.5 1622.5 ^ u_lane3/ej_flit[98] (niu_lane)
                            -232.6   slack (VIOLATED)

The global route G43 overflowed by 64,046, most of it on M2 (20,677)
and M3 (26,594), the layers of the cells' own pins in the crowded
channels (``reports/niu_top_5_1_global_G43.txt``). The strips stay
within their tracks (``make strip-usage``: north strip peaks of 55.0% on
M2, 88.7% on M4 and 72.4% on M6).

Three trials on a copy of the flow kept the placement's buffers:

* K35 set ``repair_timing -skip_buffer_removal`` on the tree. Setup
  repair met that path to -101.3 ps and hold repair needed only 709
  cells, but the buffers that stayed filled core 0's transmit channel,
  and legalization failed on 36 of its registers (DPL-0036).
* K36 let the same legalization move cells up to 1,500 sites and 300
  rows. It passed, but at -222.2 ps with 159 ns of TNS and 25,970 cells,
  since the displaced registers left their channels.
* G44 routed K36 with a quarter less held back above M2 (0.15). It
  overflowed by 155,221 at -446.7 ps and was discarded with K35 and K36.

The route stage's repair on G43 with the committed flow (R6) removed
buffers again: within 1,500 moves the worst slack went from -266.6 ps to
-631.5 ps on ``u_lane3/ej_flit[57]``, and the run was stopped. With
buffer removal left out (R7), setup repair ended at -253.8 ps after
resizing 1,258 cells and adding 170 buffers, with 463 failing endpoints
left of 804, and hold repair stopped at its limit of 689 cells at
-47.8 ps. The top's route stage now repairs without buffer removal
(``route_setup_repair_options``), while the tree stage keeps the stock
moves, because the channels cannot hold the buffers that stay. No
detailed route of the top was started on this database.

Where the tree stage's overflow comes from (R9 to G53)
------------------------------------------------------

The committed route stage on G45 (R9, eight threads) spent 55 minutes in
its incremental global route and was stopped before detailed routing.
That route ran fifty congestion iterations, the command's default when
none is given, so the route stage now passes the block's own count.

Two global routes split the overflow of the tree stage by its steps.
The placement T35 alone overflows by 5,076 (G49), and the tree of K34
with its pads but before repair by 7,914 (G48, demand 826,920). After
repair the same tree overflows by 64,046 (G43, demand 931,492). So
repair, not the tree, adds most of it. Its last legalization moved
cells by 24,487 um in all and raised the wire length by 7% (434,585 to
463,834 um), because the 3,107 hold cells land on rows that the
transmit buffers already fill.

Most hold cells serve input ports. Before repair the ports miss hold at
FF by 40 to 90 ps (median 43 ps on core 1's transmit flit, 81 ps on
``axi_rdata``), for two reasons. The port budgets count from a
reference register at the mean arrival, so the 5% derates act on its
whole latency of about 420 ps at FF. And the far branches stand later
at FF than near ones while they agree at SS, since their wire delay
does not scale with the corner:

========================= ========== ==========
Registers (K34 tree)      SS (ps)    FF (ps)
========================= ========== ==========
``u_eject`` entries, west 662.1      381.2
core 0 transmit entries   657.1      393.4
core 1 transmit entries   654.7      417.6
core 3 transmit entries   669.3      441.5
AXI read slice, east      658.7      446.0
========================= ========== ==========

The kit's largest delay cell, HB4xp67, gives about 35 ps at FF and 70 ps
at SS, so each port bit takes two or three. The tree's hold repair
reaches its limit of 10% at about 3,100 cells in every trial below and
leaves the rest to the route stage.

============ ================================================ ========= ========== ==========
Tree / route Change on K34's flow                             Hold      Overflow   Setup at
                                                              cells                global (ps)
============ ================================================ ========= ========== ==========
K34 / G43    committed flow                                   3,107     64,046     -266.6
K38 / G46    setup repair keeps buffers                       451       192,704    -470.5
K39 / G47    as K38, input port registers lead by 45 ps       804       187,419    -260.3
K40 / G50    only repaired cells legalized                    3,105     24,687     -365.1
K41 / G51    as K40, setup repair keeps buffers               3,108     118,980    -570.9
K42 / G52    as K40, hold margin 5 ps                         3,105     25,536     -308.9
K43 / G53    as K42, input port registers lead by 45 ps       3,102     17,666     -293.9
============ ================================================ ========= ========== ==========

K38 and K39 failed their first legalization (DPL-0036 on 19 transmit
entries and hold cells of channels 0 and 1) and passed with a reach of
1,000 sites and 200 rows, which spread the cells. Keeping the
placement's buffers in setup repair raised the wire length by about
65,000 um in every such trial, so it was dropped. In K40 to K43 the
cells that repair did not touch are locked while the new ones are
legalized. Forty hold cells of the 3,333 new cells found no room within
reach, and the second legalization of every cell then moved cells by
1,800 um in all, against 24,487 um in K34. The lead of 45 ps keeps the
input port registers within the 52 ps that the port skew limit allows
and cut the overflow by another third, at the cost of more failing
endpoints at global route (99.7 ns against 39.6 ns of TNS), which the
route stage repairs. K43's settings are committed.

Slew ECO on the engine (X11)
----------------------------

The partitions' last sign-off misses are slew at SS (35 engine pins,
worst 359 ps) and clock-pin slew at TT (21 engine pins, 85.7 ps, run
SO10). A trial round on the engine's timing ECO database X10, written
outside the committed flow, found three scan flops whose QN drives 90 to
115 um of wire to the next SI pin, one BUFx6f with 129 loads, and clock
leaves whose wires, not their drivers, set the slew
(``push_ring[0]_reg/CLK`` reads 85.7 ps under a BUFx12f whose own output
slew is 10 to 24 ps). It moved 22 of the 36 sinks of one leaf and 1 of 5
of another to new buffers, upsized two memory clock buffers and let
``repair_design -slew_margin 10`` add 9 buffers, 15 cells in all, after
which the estimate showed no slew miss. Only the 32 changed nets were
routed again, with every other net held as a special net. The router
converged to 4 violations and then stopped with a segmentation fault
while writing its access points back to the database::

   drt::io::Writer::updateDbAccessPoints -> odb::dbITerm::setAccessPoint

No database was written, so the round has no sign-off figures, and the
lane was not tried. Incremental routing without held nets went back to
passes over the whole block (60% of the first pass in 17 minutes), and
skipping pin access stopped at once on the new cells (DRT-0218). The
clock buffers had been upsized by ``swapMaster`` rather than through the
resizer, which is the first suspect for the crash. The slew rows stay
open in the sign-off pending list.

The top routed (K44 to D9)
--------------------------

The committed flow with K43's settings, at eight threads, clocked the top
in K44 (-236.8 ps setup, -59.2 ps hold, 3,102 hold cells at the limit)
and routed it globally in G54 with 17,422 overflow at -304.2 ps. Most of
the overflow lies in gcells over the north ends of the partitions
(y = 160 to 210 um), where repair buffers' nets, the merge chain and the
upper nets of the register tree cross lanes whose M2 to M6 are blocked,
while the strips themselves stay within their tracks (north strip M4
peak 81.8%, ``reports/niu_top_5_1_global_G54.txt``).

The route stage (R10) repaired setup to -285.5 ps and stopped hold
repair at its limit of 686 cells. Its incremental global route with
three iterations took minutes instead of R9's hour. The detailed route
took 8,208 s and ended its passes with 5,225 violations, from 43,054 in
the first pass, 15,997 in the second and 8,042 in the fourth:

========================== ======
Violation and layer        Count
========================== ======
Short, M6                  987
Short, M3                  810
Short, M5                  403
End-of-line keep-out, M3   364
End-of-line keep-out, M4   337
End-of-line keep-out, M5   274
Other                      2,050
========================== ======

By place, 1,957 lie in channel 3 between lane 3 and the engine and 702
in channel 0, at the mouths where the transmit buffers, the merge stages
and the AXI side meet, and about 1,800 along the partitions' north ends.

The timing ECO swapped 1,217 cells between thresholds (SLVT 3.6%), and
the final stage D9 filled the top and streamed its GDS. On extracted
parasitics at 1000 ps it reads -311.3 ps of setup and -182.5 ps of hold
(``reports/niu_top_6_final.txt``). The worst paths show where the route
went wrong rather than the logic. The setup path from ``u_tx3.count``
into ``tx_held[3][128]`` spends 440 ps on two wire segments, and the
hold miss from ``axi_rvalid`` into ``axi_rready_reg`` comes from the
register tree's net ``clknet_1_1_1_core_clk_regs``, whose routed wire
takes 229 ps at FF, so the AXI registers are clocked 265 ps after the
reference register there. The flat timing check through both levels
agrees (``make flat-timing`` at SS and FF): setup -311.3 ps at SS, hold
-182.2 ps at FF, latest arrival 944.5 ps against 600 ps, and a spread of
303.9 ps against 100 ps. DR12 fails on the top, with 1,128 cells on the
worst paths of 431 failing endpoints against 757 (``make dr12``).

What follows from it: the register tree's upper nets must be routed
before the signal nets, on M5 to M7 with their rule, and kept out of the
channel mouths, and channel 3 needs fewer cells at its mouth. These were
not tried yet.

Register tree by region (K45, G55)
----------------------------------

G54's congestion report lists the nets whose global routes cross a
partition outline, where no top layer below M7 runs east to west. Of
415 such nets, 20 belonged to the clock. The tree builder had rooted the
top's register tree in the middle of the die and split it geometrically,
so ``clknet_1_1_0_core_clk`` ran from a buffer in channel 1 at
y = 108 um to one in channel 2 at the same height, straight across
lane 2, and the gate feeds did the same across lane 0. Those were the
nets that D9's route detoured by up to 230 ps.

The tree is now built by region. Each side channel, the west and east
channels and the south channel get a tree of their own, rooted on a
chain of buffers along the south channel from the clock pin, and the
north strip's tree is reached through relays up channel 1. Every region's
clock gates are fed in small groups from the same trunk point, and the
tree builder is given the region nets and the gated nets only
(``clock_regions`` in the top's clock settings). The branches are padded
as before, toward the engine's pin.

========================= ========= ========= ==========
Figure                    K44 / G54 K45 / G55 Change
========================= ========= ========= ==========
Hold cells at the tree    3,102     2,770     below the limit
Setup after the tree (ps) -236.8    -240.9    same path
Hold after the tree (ps)  -59.2     +3.8
Setup at global (ps)      -304.2    -272.8
Hold at global (ps)       -68.4     -30.7
Overflow                  17,422    18,217
Clock nets across a       20        6         gate feeds only
partition
========================= ========= ========= ==========

Both worst setup paths after the tree are the ejection bus into
``u_lane3/ej_flit[98]``, whose buffers setup repair removed, and are
left to the route stage. The overflow did not fall, because it is set by
the signal nets at the mouths of channels 3 and 0. Of G55's 18,217,
5,175 lie inside the engine's outline and 3,191 inside lane 3's, within
10 um of channel 3: short nets of core 3's transmit buffer (the port
inputs, the read multiplexer into the hold registers and the hold cells
that found room only at the mouth) spill sideways out of the 9.648 um
channel. K45 and G55 ran at four threads; the route R11 takes G55's
database.

The route stage on G55 (R11, eight threads) repaired setup to
-170.2 ps, but its hold repair stopped at the limit and the new cells
found no room within reach, so every cell was legalized again, and the
incremental global route then read -1170.2 ps. The worst path went
through ``place3266``, a buffer in the north strip at x = 316 um whose
net into channel 3 took 83.6 fF and 1,085 ps, and through channel 3's
own tap net, which took 279 ps: both had been routed round the crowded
top of channel 3. R11 was stopped in its first detailed pass.

Channel 3 held 149 hold cells between y = 150 and 210 um, channel 0 89,
and channels 1 and 2 three each. They served the paths from the
transmit entries through the read multiplexer into the hold registers.
The hold registers' gate stands in the north strip, so it was fed from
the north strip's root through the relays up channel 1, while the
entries' gates were fed from channel 3's trunk point, and the two
branches parted at the first trunk buffer. A gate is now fed from the
region of its registers (K46, G56, eight threads):

========================= ========= ========= ==========
Figure                    K45 / G55 K46 / G56 Change
========================= ========= ========= ==========
Hold cells at the tree    2,770     907
Setup after the tree (ps) -240.9    -120.3
Hold after the tree (ps)  +3.8      -3.6
Setup at global (ps)      -272.8    -227.0
Hold at global (ps)       -30.7     -24.1
Overflow                  18,217    7,157
Overflow in channel 3     999       1
========================= ========= ========= ==========

What overflows now lies along the north strip (1,149 in the strip and
most of the 4,423 inside the lanes within their top 10 um), where the
merge chain, the ejection bus and their repair buffers need more east to
west tracks than the strip's M2, M4 and M6 give.
