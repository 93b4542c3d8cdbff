Partition clock trees
=====================

Every partition builds its own tree from its ``core_clk`` pin on the south
edge. A quarter to a half of a partition's flops sit behind clock gates
(``niu_clock_gate`` on ICGx1), and most port registers are among them: the
drain chain, the refill beat and the AXI registers of the engine each have a
gate of their own. The port budgets count from the mean clock arrival at the
registers, and sign-off holds every port register to a few tens of
picoseconds of that mean, so the gated branches must arrive with the rest.

Trials K1 to K4 were run on the placed engine of run E6, and K4b on E7, with
``flow/lib/clock.tcl`` stopped after the tree, and the arrivals read at SS
with the 5% late derate for every register clock pin, grouped by branch.

The stock tree (K1)
-------------------

The tree builder puts the 27 clock gates on a tree of their own and
balances it against the register tree by padding the register tree::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 27 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1837 sinks.
  [INFO CTS-0033] Balancing latency for clock core_clk
  [INFO CTS-0036]  inserted 24 delay buffers

A gate then sits at a leaf of the gate tree, three levels down and driven
with a 209 ps slew, and its own subtree adds three more levels. Arrivals
ran from 122 ps (a memory) to 459 ps (the refill beat registers), and the
flops behind the gates came 200 ps after the rest. ``-balance_levels`` gave
the same tree, and a gate cluster size of one stopped the tool.

The fix
-------

``flow/lib/clock.tcl`` now rebuilds the top of the tree after the tool has
run:

* The tool's delay buffers are taken out, and the gate tree with them.
* Every clock gate hangs on one root buffer at the clock pin, through one
  feed buffer for each group of up to four gates within 30 um.
* Each branch (a gate and its subtree, or the ungated register tree) is
  padded at its head with BUFx2 steps of about 25 ps toward the latest
  branch's mean arrival. A second pass after legalization tops up what the
  first left short.
* The memories' clock pins are taken off before the tree and hung on the
  register tree of their own branch afterwards, one buffer above the
  nearest leaf (from run K8 on). Their read data leave about 240 ps after
  the clock and their inputs need about 50 ps of hold, so an early clock
  helps both.

============ ====================================== ================ ===========
Trial        Tree                                   Arrival at SS    Spread
============ ====================================== ================ ===========
K1           stock                                  122 to 459 ps    337 ps
K2           gates fed from the root                158 to 338 ps    180 ps
K3           one pad at a time, target re-read      314 to 394 ps    80 ps
K4           two passes, whole steps                248 to 334 ps    86 ps
K4b          as K4, first pass a step short (E7)    317 to 381 ps    64 ps
============ ====================================== ================ ===========

K3 re-timed the block after every buffer and took 9 minutes, yet its small
branches (40 flops on one gate) still came out 50 ps late once legalized,
so the first pass now stops a step short on long chains. Pads are never
taken out again: removing cells by hand left the resizer's parasitics
inconsistent (EST-0104) at the next ``repair_clock_nets``.

The insertion inside a partition is about 320 to 380 ps against the 280 ps
that the Design Plan gives it (runs K6, K7 and trial K4b), because the
256-flop gated branches (the drain chain and refill beat registers) need a
feed buffer, the gate and three levels below it. That leaves the top about
190 to 250 ps to each partition pin within the 570 ps nominal limit. It is
open until the flat timing of the levels measures it.

After the tree, the constraints are read again with the tree built, so
that the port delays count from the mean arrival. Before this was added the
first repair of the engine chased port paths 300 ps short and stopped at
its buffer limit (RSZ-0060).

Hold
----

The scan chains were stitched by location across clock branches, so most
hops from one flop's output to the next one's scan input crossed a branch
and saw the skew between the two as a hold miss. From run K8 on, each
slab of a chain takes the flops of one clock branch in a run of their
own. On the engine this took the hold endpoints before repair from 2,411
to 1,428 (K6 against K9, both corners). In a trial tree just before the
change, the endpoints within 10 ps of a hold miss split into 889 scan
hops, 562 input ports and 341 memory inputs.

The engine's first full clock stage on the E6 netlist (K5) met setup
within 21 ps and hold at both corners, but needed 2,484 hold buffers and
took the block from 19,423 to 24,989 cells, 66% of its free area. Most of
them sit on the memories' inputs, which need about 50 ps of hold, and on
scan hops between branches. Its global route did not clear its overflow in
80 iterations and was stopped; see the routing record.

Memories on buffers of their own (K10 to K15)
---------------------------------------------

The lane placed again after the memories were put on the routing tracks
(run L7) and its first tree (K10) missed hold by 133 ps after repair,
against +3.2 ps for K7. Its arrivals at SS ran from 127 to 505 ps. The
late end was one leaf on the ejection registers at the north edge::

     9   99.2   34.9   30.3 1194.8 ^ clkbuf_3_5_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    30   24.8   64.1  261.4 1456.2 ^ clkbuf_leaf_24_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

The net above that leaf also fed three memory clock pins up to 33 um away,
which the memories had been joined to directly, one level above their
nearest leaf. Its 99 fF took 230 ps on the wire, and after ``repair_clock_nets``
buffered it (K12) the same leaf still came three buffers late. Right after
the tree builder, before the memories were joined, the same register tree
spread only 321 to 359 ps at SS.

Each memory clock pin now has a BUFx4 of its own, placed beside its
nearest leaf and fed from the net above that leaf, so the memory's wire
loads only its own buffer. The tree builder also buffers its wires every
40 um, a sink farther than 30 um from its leaf moves to a nearer leaf of
the same tree (26 on the lane), and the branch pads are LVT buffers like
the tree. The pads had been RVT, which speed up more than LVT from SS to
FF, so padded branches arrived 83 ps ahead of the register tree at FF
and the port inputs took nine hold buffers each (K12, setup -118 ps).

================ ==================================== ============= ============ ========
Run              Tree                                 Setup (ps)    Hold (ps)    Cells
================ ==================================== ============= ============ ========
K10, lane        as K7                                -31.7         -132.7       50,655
K12, lane        far sinks moved, wires buffered      -118.1        +8.0         48,409
K13, engine      as K9                                -33.9         -30.6        26,591
K14, engine      memories on own buffers, LVT pads    -25.7         +3.9         26,319
K15, lane        memories on own buffers, LVT pads    -4.5          +5.8         47,122
================ ==================================== ============= ============ ========

Before timing repair, the trial tree of K15 spread 298 to 352 ps at SS
and 162 to 210 ps at FF over all 6,319 register and memory clock pins
(SS and FF read in sessions of their own), and K15 came out 3,352 cells
smaller than K7, most of the difference being hold buffers.

The top's tree (K18 to K20)
---------------------------

The top was placed again on the views of the routed partitions (T4:
+5.2 ps and +19.7 ps hold, 17,836 cells, ideal clocks). Its first tree
(K18) showed two faults of the flow:

- The clock gates were all moved onto ``core_clk``'s root, the register
  port's ``cfg_clk`` gates too, so that the response and held-request
  registers were clocked from the wrong clock (-3,592 ps on
  ``reg_rdata`` into its 3.5 ns budget). The flow now moves only the gates
  whose clock traces back to the port that it feeds.
- The tree builder put the partitions' clock pins on a tree rooted in the
  middle of the die, with repair buffers across the lanes, and they
  arrived 507 to 514 ps after the port before the partitions' own 280 to
  351 ps. The pads then chased a target of 865 ps, and the first stage
  stopped at its hold buffer limit (RSZ-0060).

In K19 the partition pins were taken off the tree builder and put on a
trunk of their own along the south channel, one BUFx12f below each pin
in a chain from the southwest corner, as the Design Plan draws it. The
port had driven 163 fF (a 576 ps edge and 158 ps at the pin), so its
other loads now hang on a root buffer of their own beside the pin. The
trunk then reached lane 0 at 354 ps and the engine at 334 ps before
padding, each hop of about 96 um taking 66 to 70 ps at SS. The pads ran
in three passes, each measuring what the last pass's pads took, but the
latest branch moved between passes (684.7, 701.8 and 758.6 ps) as
legalization spread the pads, and 8,599 hold buffers at 30% then crowded
the east edge until legalization failed (DPL-0036).

K20 is the same tree with hold repair held to 10% of the cells: -120.9 ps
of setup and -97.2 ps of hold at 1000 ps, 21,778 cells, with 2,863 hold
buffers and 5,133 hold endpoints found. The worst hold runs from the
engine's AXI write data into the top's skid registers: the engine's pin
arrives at 346 ps and the skid registers at 868 ps at SS, so the top's
own flops stand about 170 ps after the engine's. The worst setup runs
from ``mesh_ej_core[0]`` into the ejection counters. The top's tree is not
balanced against the partitions, and the row ``top_clock_tree`` in
``signoff/pending`` holds it open.

K24 is the same tree on T22, the top placed on the views of the routed
partitions D3 and D4. The three padding passes chased 671.2, 673.2 and
713.5 ps, and the branches kept moving between passes as before (the AXI
write slice's gate from 573.4 to 673.2 and 711.3 ps with two pads, the
engine's pin with its own latency from 671.2 to 606.5 and 691.4 ps). After
the passes the partitions' branches stood at 581 to 691 ps and the top's
registers at 346 to 779 ps at SS, 431.6 ps apart. Repair then reached
-56.2 ps of setup and -25.7 ps of hold, but only with 9,081 hold buffers
(19,085 cells placed, 29,193 after the tree), which raised the global
route's overflow from 32,723 to 153,322 (G26 and G25, ``routing.rst``).
Padding every branch toward the latest one does not converge on this
top. The tree needs the top's own registers and the trunk to the engine
to arrive early enough that every level meets one target below 570 ps,
which the row ``top_clock_tree`` in ``signoff/pending`` keeps open.

A trace of K24's clock paths showed part of the cause: the register
tree's pads stood in front of the root buffer beside the pin, which also
feeds the clock gates, so each pass that padded the register tree delayed
every gate branch as well (eight pads ahead of all of them, and the gate
of the refill beat registers at 661 ps behind six more). K25 tried the
padding below that root buffer instead, on T23 (the committed placement
on the views of D5 and D6, +3.1 ps). The register tree's head then fell on
a long-wire buffer that the clock net repair had put on the shared root
net, so the gates were still padded with it: the registers spread over
326.8 to 791.8 ps, hold repair stopped at its buffer limit (RSZ-0060) at
-101.8 ps with 23,210 cells, and setup came to -33.5 ps. The change was
reverted. K26 gives the register tree a root buffer of its own at the
pin instead, with the gate feeds' root and the partition trunk beside it
on the port, so that the register tree's pads delay no gate. Its padding
passes chased 676.5, 654.0 and 696.6 ps, and the mean arrivals of the
branches drew closer (the ejection entries' gates from 249.0 to 590.4 ps,
the refill beat gate from 451.8 to 587.9 ps), but the registers still
spread over 333.5 to 798.2 ps at SS after repair: the spread now lies
inside the register tree, which spans the die from the pin, and inside
the gated trees, not between the branches that the padding measures.
Repair reached -77.2 ps of setup and -8.7 ps of hold with 6,870 hold
buffers (27,079 cells, against 9,081 buffers in K24), and its global
route G28 overflowed by 162,573 at -989.8 ps. The separate root stays in
the flow. Balancing the registers within each tree is the next
step for the row ``top_clock_tree``.

K27 pads each leaf of the top's register tree as a branch of its own, in
place of the tree's head. The three passes chased 676.5, 618.0 and 618.3
ps and converged: after repair every gated branch of ``core_clk`` lies
within 590.1 to 669.8 ps at SS, most within 34 ps of each other, against
333.5 to 798.2 ps in K26. Setup came to -35.1 ps and hold to -17.7 ps with
26,871 cells, and its global route G29 overflowed by 152,804 at
-1,088.6 ps. The hold buffers (about 6,650) did not fall with the skew.
A count of the failing hold endpoints on the tree showed why: they are
the input ports' registers (675 from ``mesh_ej_flit``, 512 from each
core's ``tx_flit``, 512 from ``axi_rdata``, 190 from the engine into the
AXI write slice). Their inputs arrive with a minimum delay of 0 at the
mean clock arrival, so a register on a balanced tree misses hold by its
hold time and the 8 ps uncertainty, and each bit takes a buffer. These
registers have most of the cycle to spare for setup, since the port
budgets take 400 to 500 ps, so clocking their branches a few tens of
picoseconds after the others would meet hold without buffers.

K28 and K29 tried that, with the branches of the ejection entries, the
transmit entries and the AXI read and write slices padded 30 ps past the
target. In K28 the late branches set the next pass's target, so every
other branch followed them up (659.6 ps). K29 kept them out of the target
and converged at 617.8 ps, but hold repair then stopped at its buffer
limit (RSZ-0060) at -83.8 ps with 23,203 cells. The scan chains are
stitched by location, so each chain passes from early registers into the
late ones, and every such shift path, which has no logic, lost the 30 ps
that the port paths gained. Both were reverted. A later clock for the
port registers needs chains that keep the late registers together, or
the port paths' hold is met by delay cells at the ports instead. That is
the next step for the row ``top_clock_tree``.


K30 corrects the direction. The input arrives at the mean arrival, and
the register captures at its own clock, so a later clock adds to the hold
miss: in K29 the transmit entries of core 3 stood 87 ps after the mean at
FF and missed hold by 78.9 ps. K30 gives each branch whose registers an
input port feeds through buffers alone (found by connectivity,
``port_input_registers``) a target 30 ps before the others at SS, keeps
those branches out of the target, and lets hold repair use the kit's
hold cells (``HB*xp67``, delay per area about three times a BUFx2's),
which the flow's list of barred cells had kept from it. On T23 the passes
chased 676.5, 618.1 and 618.4 ps, and repair ended at -8.4 ps of setup
and -5.3 ps of hold with 2,543 hold cells (22,693 cells, against about
6,650 buffers and 26,871 cells in K27). The ejection entries and core 0's
transmit entries then needed almost none (21 and 43).

The rest went to the transmit entries of cores 1 to 3 (516 each) and to
the AXI read and write slices, the registers farthest from the clock pin.
A trace at FF showed why: their branches reach them over long buffered
wires, whose delay is the same at every corner, while the branches near
the pin are padded with buffers, whose delay halves from SS to FF. A tree
balanced at SS therefore clocks the far registers up to 87 ps after the
mean at FF (core 3's entries at 399.2 ps against a mean of 312.3 ps),
which both their hold and the port-register skew limit of 52 ps see.
K31 tried shorter buffered clock wires (``repair_clock_nets
-max_wire_length 50``): the resizer buffered the register tree and the
pads with its weakest buffer, each padding pass chased a later branch
(808.5, 933.1 and 1,000.2 ps), and the run was stopped and reverted. The
far branches' corner spread stays open in the row ``top_clock_tree``.

K30's global route on T23 (G30) overflowed by 97,731 at -670.5 ps,
against 152,804 for K27 (G29); the placement, not the tree, now carried
most of it (Partition routing, Transmit path in the channels).

Partition trees within their share (K57 to K60)
-----------------------------------------------

The lane's tree of K52 reached its latest register at 331.1 ps and the
engine's of K51 at 393.5 ps (SS, nominal, placement estimate), against a
share of about 280 ps. The main cause lay in the clock gates' feed:
``insert_buffer`` silently left every gate whose name holds an escaped
index (``u_drain.store\[0\]`` and the like) on the clock port, 20 of the
lane's 24 gates and 16 of the engine's 28. In the lane they shared the port
net with the register tree, behind a long-wire buffer and the register
tree's two pads, about 50 ps on every path, and in the engine the port
drove 17 gate loads over 119 um with edges of 157 to 184 ps. Smaller
causes were the ICGx1 gate in RVT driving its subtree, the memories' 25 fF
clock pins behind BUFx4 buffers, a second padding pass that kept the first
pass's target after the latest branch had come 40 ps earlier, and, in the
lane, every gate feed hung on one 155 um net.

The clock stage now makes the gates' root and feed buffers in the database
directly, gives the register tree a root buffer of its own at the pin,
pads in its second pass only up to the latest branch as it then stands,
clocks the memories through BUFx8 and resizes the gates to ICGx4 in LVT.
The lane also groups gates within 15 um and relays its gate feeds up the
central column every 60 um. These were tried on copies of the placements
L9 and E11 (SS, nominal, placement estimate, after the stage's repair):

=========== ============ ========== ============ ==================== ==========
Run         Latest (ps)  Mean (ps)  Spread (ps)  Global route, 99%    Setup and
                                                 of pins (ps)         hold (ps)
=========== ============ ========== ============ ==================== ==========
K52, lane   331.1        298.0      66.1         278.7 to 357.5       -2.7, +3.0
K57, lane   279.2        256.6      45.6         250.0 to 301.4       -3.0, +2.6
K51, engine 393.5        360.7      48.0         365.4 to 428.5       -35.9, +4.7
K58, engine 256.7        234.3      43.0         229.0 to 292.1       +1.8, +7.8
=========== ============ ========== ============ ==================== ==========

Clock slew at TT reads at most 36.7 ps at the lane's registers and
38.4 ps at the engine's, and 39.7 and 44.9 ps at the memories (56.5 and
60.5 ps before). Trials that did not help were buffers at the tree's branch
points (latest 346.9 ps), a BUFx24 subtree root (318.7 ps), BUFx16f relays
(309.1 ps), BUFx12f feeds (0.8 ps better), splitting wide tree nets and a
single relay at 90 um, which gained 6 ps on the estimate but spread the
lane's arrivals to 123.8 ps on the global route. On the global route the
lane's latest register still reads 317.4 ps, because the router keeps only
the non-leaf clock nets on M4 to M6 and routes the leaves from M2, and one
leaf in ``u_staging.sw_entries`` detours (edges of 168 to 219 ps at SS).
Global-route figures move by 15 to 25 ps from one run to the next.

On the RTL with the refill chain, K59 (lane, on L11) and K60 (engine, on
E13) run the committed clock stage: the lane pads toward 285.5 ps with a
mean of 215.3 ps and +1.2 ps and +8.2 ps of setup and hold, and the engine
equals K56, mean 204.2 ps, because K55 and K56 had already run the
engine's settings and the new gate feeds. The lane's stage report reads
its earliest register behind a clock gate at 130.5 ps against 292.3 ps at
the latest, so the spread inside a lane, flat through both levels, is not
yet known to be within 95 ps; the flat timing of routed levels decides.
The top's trunk as a designed structure, with its non-default rule, is
derived in the Design Plan (Clock insertion and skew) but not yet built.

The top's designed trunk (K62 to K64)
-------------------------------------

K61 built the top's regions on a trunk of their own, one buffer for each
region, each loaded by its region's root and every gate feed of the
region, beside a second chain of five buffers for the partition pins. The
east channel's registers were reached 550 to 650 ps after the port, and
the AXI master's gated data registers set the common target at 649.4 ps.
The clock stage now builds one trunk: a buffer under each partition's clock
pin, chained from the port's root west to east, and every region hangs on
the trunk point nearest to it. The south channel, whose single tree had
spread over 440 um, is split into one region for each trunk point. The
trunk nets keep double spacing (the kit's width table has no double width
on M4 to M7).

In K62 the partition pins, region roots and gate feeds hung on the trunk
nets themselves, and each 97 um hop took about 95 ps. K63 gives each trunk
point a tap buffer that carries those loads, so that a trunk buffer drives
only the next hop and its tap. K64 adds the ICGx4 LVT gates and leaf sizing
of the partitions. Figures at SS, nominal, placement estimate, before
padding; the partition branch is its pin's arrival plus the partition's
mean latency of its view (lane 215.3 ps, engine 204.2 ps):

========= ========= ========= ========= ========= ========= ============ ============
Run       Lane 0    Lane 1    Lane 2    Lane 3    Engine    Target (ps)  Setup, hold
          pin (ps)  pin (ps)  pin (ps)  pin (ps)  pin (ps)                after repair
========= ========= ========= ========= ========= ========= ============ ============
K61       71.2      135.0     198.9     261.7     305.1     649.4        -216.2, +3.0
K62       73.6      166.3     262.3     342.1     401.8     689.9        stopped
K63       105.7     150.7     199.5     239.9     282.2     551.1        stopped
K64       107.2     151.0     199.9     239.9     282.2     532.6        -49.9, +3.0
========= ========= ========= ========= ========= ========= ============ ============

In K64 the target is still set by the AXI master's gated data registers
(537.7 ps before padding, 51 ps after the engine's branch), whose gates
each clock about 300 registers along the east channel. The tree and its
repair add 2,570 cells (22,561 in all, against 23,569 for K61). The
channel registers nearest the port take up to 20 pad buffers in series,
about 400 ps, so their arrival carries the derate of a long chain of small
cells; flat timing of the routed levels decides whether that spread is
within 95 ps.

Gate feeds after the tree (K67, K68)
------------------------------------

The tree builder moves each clock gate to the root of the tree that it
drives. The gate feeds were placed at their gates' placement, ahead of the
tree, so after it they drove a detour: in K67 the AXI master's read data
gates stood 72.4 to 72.9 um up the east channel and their feed at 106.9 um,
the write data gates at 140.9 to 141.2 um and theirs at 171.7 um, and the
read branch's feed alone took 75 ps at SS (R27). The tree stage now moves
every gate feed to the centre of its gates once the tree is built. On the
same placement (T43) and views (D16, D15), branch arrivals at SS, nominal,
placement estimate, before padding:

========= ============= ============= ============= ============= ==================
Run       AXI read      AXI write     Engine        Lane 3        Target (ps)
          gates (ps)    gates (ps)    branch (ps)   branch (ps)
========= ============= ============= ============= ============= ==================
K67       528.5, 529.1  535.5, 536.7  509.5         501.9         536.7, 541.4 in
                                                                  its last pass
K68       501.8, 502.3  512.8, 514.0  511.3         501.9         514.0
========= ============= ============= ============= ============= ==================

The write data gates still set the target, 2.7 ps above the engine's
branch, so a faster feed for them alone would gain at most that much; the
engine's pin, at the east end of the trunk, now sets the target with
them. K69 and K70 repeat K68 on the placement T44, with the same figures.

Estimated against routed arrivals (D21)
---------------------------------------

The tree pads its branches on the placement estimate, which took every clock
wire at M5. On the routed and extracted D21 the east end of the trunk came
out well before that estimate, and sign-off and flat timing read the result:
the transmit entries of core 3 stood at 387.3 ps at SS against a latest
register of 564.9 ps (flat timing of D21), the east branches pulled the
top's mean arrival down to 416.2 ps, so that the mesh injection registers in
the west stood 61.8 ps after it (SO25), and the core transmit ports, whose
registers in the west channels stood after the mean, missed hold by 10.3 ps.

The same placed tree (D21's database) was timed at SS with its clock wires
estimated on M5, M6 and M7, on the global route of G83, and on its
extracted wires. Mean arrival of each group's clock pins, in ps:

================================ ======= ======= ======= ============ =========
Branch                           M5      M6      M7      Global route Routed
================================ ======= ======= ======= ============ =========
``u_lane0`` clock pin            241.6   243.3   235.1   247.7        241.3
``u_lane3`` clock pin            239.4   218.5   207.3   221.9        207.5
``u_engine`` clock pin           282.2   256.2   244.3   263.0        246.2
West channel, injection          513.7   504.3   491.1   511.7        508.4
West channel, ejection           459.5   441.3   426.6   444.7        447.9
Core 0 transmit entries          464.2   454.8   441.6   461.6        466.4
Core 3 transmit entries          454.4   427.1   413.4   417.2        399.5
East channel, AXI read address   498.6   474.2   459.6   476.4        448.6
================================ ======= ======= ======= ============ =========

On M5 the estimate lies 6 ps below to 55 ps above the routed arrival, on M6
12 ps below to 28 ps above, on M7 29 ps below to 14 ps above, and on the
global route 5 ps below to 26 ps above. The error grows with the distance
along the trunk, which is routed on M6 and M7 at double spacing, while the
regions' own trees are routed on M4 and M5. The top now pads on an M6
estimate (``clock_pad_wire_layer``).

A trial pad stage was added to the clock reroute stage (run X33, on a copy
of D21's timing ECO database X30): each branch that stood a 20 ps pad step
or more before the latest branch on the extracted wires, less its lead, got
that many pads at its head, legalized with every other cell held, and the
nets at the padded pins were routed again with the clock reroute's router.
It read the latest branch at 510.2 ps and added 145 pads to 74 of the 85
branches, up to four each in the east channel, whose branches stood 62 to
88 ps early. The router took 214 clock nets and the 666 nets that crossed a
new pad to no violation in 1,314 s, and three more rounds of 6, 4 and 4 nets
cleared the markers at their neighbours.

Its result could not be timed. The reroute stage reads the routed block back
from DEF, which carries no hierarchy, and the top keeps its transmit,
injection and register units as modules: in the final stage's extraction
9,527 drivers came out unannotated and 2,946 partly annotated, against 347
and 0 on D21 (``report_parasitic_annotation``), and a transmit port's
145 um net timed with no wire delay. The same held for a second trial that
put hold delay cells in front of the transmit ports' input buffers (X36).
The lanes, whose registers are flattened with dotted names, are not
affected (flat timing of D22 annotates every loaded driver). The pad stage
was taken out of the flow again, and the top's branches stay as the tree
padded them on the M6 estimate.
