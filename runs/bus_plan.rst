Bus plan
========

Count on the placed top (T36)
-----------------------------

T36 places the top with the committed flow on the views of the routed
partitions D12 and D11 (+0.5 ps, hold +20.1 ps, 19,852 cells, 17.8%).
``make strip-count`` then counts, before any route, the nets that must
cross each cut of each strip and channel. A net crosses a strip's cut where
the span of its pins in that strip, stretched to the channel nearest its
other pins, covers the cut, and a channel's cut where the span of its pins in
the channel, stretched to the strip of its other pins, covers it. The usable
tracks are those of the region after the global router's reserve (50% on M2,
25% above). The count fails where the nets need more than 70% of the usable
M4 and M6 tracks of a strip, or of the M3, M5 and M7 tracks of a channel.

The count fails everywhere but the east channel::

    region       nets     M2     M4     M6 M3/M5/M7    share    peak at
    north         589    153    185    138        -   182.4%  197.93 um
                 258  u_tx_merge1
                 252  repeater
    south         396    154    186    139        -   121.8%  293.95 um
                 257  repeater
                  49   logic
    channel0      365      -      -      -      464    78.7%  179.09 um
    channel1      340      -      -      -      466    73.0%  209.97 um
    channel2      341      -      -      -      464    73.5%  208.09 um
    channel3      345      -      -      -      465    74.2%  207.50 um
    channel4      331      -      -      -      463    71.5%  209.40 um
    channel5      164      -      -      -      470    34.9%  167.56 um
    FAIL strip count: 7 regions over 70.0% of their tracks

At the peak of the north strip, over the boundary of lanes 1 and 2, the
transmit merge chain (129 wires each way around ``u_tx_merge1``) and the
buffered ejection bus (about 140 wires, counted as repeaters) need 589 nets
against 323 usable tracks. At the peak of the south strip the buffered
refill bus (272 wires) is most of the 396 nets, and the rest are the
descriptor and response buses between the register block and the engine.
The east-west buses of the top need about 140 (ejection), 135 (transmit
merge), 272 (refill) and 30 (configuration) wires, 577 in all, against
2 x 226 nets that the two strips may carry at 70%. One bus must therefore
run through the partitions, and only the refill bus is large enough on its
own to bring both strips within the limit.

The refill chain and the top placed on it (T37 to T40)
------------------------------------------------------

The partitions were rebuilt from the RTL with the refill chain to their
clock trees (lane L11 and K55, engine E13 and K56, see Partitions on the
refill chain below), and the top was placed on views written from those
trees. T37 placed the transmit buffers, hold registers and merge stages at
the south ends of the side channels, the injection port registers at the
south end of the west channel and the register units at the east end of
the south strip, all found by instance name. Its count passed, but the
count then had two faults, which T37 showed: a net whose pins all lie in
side channels was given no strip, although it must cross between the
channels in one, and a net from a strip into a channel was stretched to the
channel's middle rather than to its near edge. With both mended, T37's
merge chain ran down the last rows of the channels, 343 nets across 450
usable tracks at the mouth of channel 2 (76.2%).

T38 moves each merge stage into the south strip under its channel's mouth.
T39 also moved the injection arbiter into the middle of the south strip,
but its cells carry the merged head to the port registers, so the head ran
to the middle and back (706 nets in the south strip, 217%), and it was
reverted. T40 repeats T38 exactly (+2.9 ps, 19,994 cells)::

    region       nets     M2     M4     M6 M3/M5/M7    share    peak at
    north         167    153    185    138        -    51.7%  299.44 um
    south         219    154    186    139        -    67.4%  197.84 um
    channel0      257      -      -      -      453    56.7%  114.58 um
    channel1      329      -      -      -      452    72.8%   11.90 um
                 135  u_tx_hold0
                  68  u_tx0
                  51  u_inject
                  50  u_tx_merge0
    channel2      222      -      -      -      450    49.3%  104.88 um
    channel3      257      -      -      -      452    56.9%   11.90 um
    channel4      236      -      -      -      452    52.2%  104.61 um
    channel5       81      -      -      -      452    17.9%  164.43 um
    FAIL strip count: 1 regions over 70.0% of their tracks

Both strips now pass with room, and one channel's mouth misses by 2.8
points: the first transmit unit's held head (129 wires) leaves the channel
for its merge stage, and the injection arbiter, which global placement puts
at that mouth, adds 51 nets.

========= ======== ========= ========= ===========================
Run       North    South     Worst     Note
                             channel
========= ======== ========= ========= ===========================
T36       182.4%   121.8%    78.7%     refill bus in the south channel
T37       52.6%    53.5%     76.2%     merge stages in the channels
T38, T40  51.7%    67.4%     72.8%     merge stages under the mouths
T39       52.0%    217.2%    104.4%    arbiter in the strip, reverted
========= ======== ========= ========= ===========================

Global route of the placed top (G65, G66)
-----------------------------------------

The top's global route without a clock tree on T40, with the flow's three
congestion iterations (G65), overflowed by 6,077, nearly all of it inside
the partitions' outlines, where the top has no horizontal track below M7:
3,691 in lane 3, 803 in lane 0 and 272 in the engine. The nets are the
repeaters that placement repair put on the straight line between a hold
register high in one channel and its merge stage at the next channel's
mouth, and the ejection bus's pins at the lanes' north edges. With fifty
iterations (G66) the router takes every such net round through the strips,
and the overflow is zero in 14 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              390048        103532           26.54%             0 /  0 /  0
    M4              572077        124949           21.84%             0 /  0 /  0
    M6              362792         67972           18.74%             0 /  0 /  0
    M7              344916          9097            2.64%             0 /  0 /  0
    Total          2949942        647190           21.94%             0 /  0 /  0

``make strip-usage`` on G66 reads a peak of 47.0% on M4 in the north strip
(81.0% on G56) and 52.8% in the south channel. The top's setting of three
congestion iterations dates from the old bus plan, whose overflow was
demand for the north strip's tracks and which thirty iterations took 110
minutes to route (G6). The top's clock tree, route and sign-off were not
run on the new bus plan.

Partitions on the refill chain (L11 to SO17)
--------------------------------------------

The partitions were rebuilt from the RTL with the refill chain in a folder
of their own, with the chain pins of the new floorplan and the placement
and route stages as committed with them. Their clock trees K55 and K56 ran
an intermediate state of the clock stage that already fed the clock gates
by buffers of their own, and the committed stage gives the engine the same
tree (K60) and the lane one 11.5 ps earlier at its padding target (K59),
so the routed partitions below are to be clocked again. The engine was
routed at two threads, since four cores were not free.

The engine placed at -34.1 ps (E13, against +4.5 ps for E11). Its worst
path runs from the write buffer's read pointer through about 35 gates of
the drain scheduling into ``complete_ring``; the longer arrival map of the
chain (19 entries for 17) lengthens it, and the route stage's repair met it.
Its detailed route ended with no violation (R22, 7,179 s at two threads,
against 8 left in R16 and 5 to 7 in R13 beside the old 82-load net), and
the timing ECO (X22) swapped 10 cells. The final stage D14 reads +0.8 ps
of setup and +24.5 ps of hold at 1000 ps on extracted parasitics.

Sign-off SO17 on D14 passes 23 checks and fails on slack alone, apart from
three pending rows under which nothing fails any more (routing, LVS,
electrical), which are removed:

========================= ============== ============== ============
Figure                    SO15 (D11)     SO17 (D14)     Bar
========================= ============== ============== ============
Setup at 1041.6 ps (ps)   +22.3          +42.4          0
Hold at FF (ps)           +0.6           -1.6           0
Pins over 320 ps, SS      36 (417 ps)    0 (303.5 ps)   0
Router violations         0 (sign-off)   0              0
Shorts, LVS trace         1              0              0
Clocks                    pass           pass           pass
========================= ============== ============== ============

The hold miss is one scan hop, ``u_descriptor.e_word[44]_reg/QN`` to
``u_descriptor.e_word[41]_reg/SI``, a direct wire with no cell for the
timing ECO's swaps to slow. The route stage's hold repair had reached its
margin on the global route's estimate, and legalization with the
incremental route left -7.7 ps, with no hold repair after it. ``make
scan-shift`` passes all four chains on D14 (4,780 flops) and ``make dr12``
finds no failing endpoint at 1000 ps (limit 779 cells).

The lane placed at +0.0 ps (L11), clocked at +1.2 ps (K55; K59 on the
committed stage), and its route stage's hold repair stopped at its buffer
limit (RSZ-0060, 989 buffers) with the ingress registers of the north-edge
ports at -30.4 ps on the global route, ending at -22.1 ps and -4.3 ps
(R21). Its detailed route took 10,347 s at four threads and left one
short, VDD to ``rx_flit[38]`` on M3 beside the west bank stack's north end.
The timing ECO (X21) swapped 126 cells and took the routed -52.4 ps to
+0.1 ps at 1000 ps, and D13 reads +0.1 ps and +19.7 ps on extracted
parasitics. ``make scan-shift`` passes all four chains (6,311 flops) and
``make dr12`` finds no failing endpoint.

========================= ============== ============== ============
Figure                    SO16 (D12)     SO18 (D13)     Bar
========================= ============== ============== ============
Setup at 1041.6 ps (ps)   +29.3          +40.5          0
Hold at FF (ps)           -0.8           -0.55          0
Pins over 320 ps, SS      1 (333 ps)     17 (333.2 ps)  0
Shorts, router and LVS    0              1              0
Static drop, VDD and VSS  not run        0.50%, 0.48%   1.5%
Clocks                    pass           pass           pass
========================= ============== ============== ============

SO18 ends SIGNOFF FAIL with 23 checks passed, routing and LVS failing on
the short, and slack and electrical open on their rows. The hold miss is
the scan input ``scan_in[3]`` into ``sw_slot[14]_reg/SI``. Both
partitions' misses point at the route stage: its hold repair is followed
by legalization and an incremental route that take the margin away, its
buffer limit stopped it on the lane, and slew is repaired there once.

The top's tree on the new bus plan (T41, K61, G67)
--------------------------------------------------

T41 repeats T40's placement on the views of the committed partition trees
(K59 and K60), at +7.7 ps. Its tree (K61), still the regional tree on a
south trunk of the old plan and not the trunk that the Design Plan derives,
pads 95 branches toward 649.4 ps, set by the engine's branch, and its
repair ends at -216.2 ps of setup and +3.0 ps of hold, adding 3,578 cells
(23,569 in all). Its global route with fifty congestion iterations (G67)
was stopped after 85 minutes in its fifth round of overflow iterations,
without a congestion report, where the placement alone had routed with no
overflow in 14 s (G66). The tree's buffers and its repair therefore bring
the overflow back, as they did on the old bus plan (G48 and G49), and the
designed trunk, with a common target near 495 ps and far fewer pad and
repair cells, is the next step before any detailed route of the top.

The top's route with the designed trunk (K64, G68)
--------------------------------------------------

With the trunk of the Design Plan (Clock plan) the top's tree and its
repair add 2,570 cells instead of 3,578 and pad toward 532.6 ps instead of
649.4 ps (K64, runs/clock_tree.rst). The global route of K64, with fifty
congestion iterations, ends with no overflow on any layer in 107 s (G68),
where K61's had been stopped unconverged after 85 minutes (G67):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              389918        105503           27.06%             0 /  0 /  0
   M3              740309        240835           32.53%             0 /  0 /  0
   M4              572077        138711           24.25%             0 /  0 /  0
   M5              539800        119152           22.07%             0 /  0 /  0
   M6              362792         65457           18.04%             0 /  0 /  0
   M7              344916         20826            6.04%             0 /  0 /  0
   Total          2949812        690484           23.41%             0 /  0 /  0

A global route of the same database with three iterations, for
diagnosis, leaves 6,000 (G69, 1,887 on M2, 2,057 on M4 and 1,706 on M6), so
the top still depends on the router's extra iterations to take nets round
the partitions. G68 reads setup at -123.6 ps on its estimate, set by the
mesh ejection credit output behind a 48.6 fF wire, and hold at -17.4 ps,
both before the route stage's repair.

The top's first route on the new bus plan (T42 to D17, T43 to R30)
------------------------------------------------------------------

T42 places the top again on the partitions' tree views with its scan
chains ending at the clock branch nearest their output pin. In R23, the
route of G68, the route stage's repair had left ``scan_out[23]`` at
-106.0 ps, its chain ending at the AXI registers in the east channel
200 um from its pin in the middle of the south edge; on T42 the worst
path after the same repair is an AXI read data port at -36.5 ps (R27).
R23 itself was stopped in its second detailed pass.

The tree (K65), global route (G70, no overflow) and route (R27) of T42 took
the detailed route from 12,286 violations to 43 in its eight passes
(12,286, 2,040, 1,384, 114, 53, 43, 43, 43) in 4,767 s at four threads. All
43 are spacing markers at the engine's west edge, x = 395.8 to 396.05 um,
between the refill and drain chain wires that reach the engine's pins on
M4 and M6 and either the engine's own obstruction or the M6 supply strap
that ends beside it:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:lane3_drain_beat_data\[31\] net:VDD
       bbox = (395.8320, 120.6080) - (395.8930, 120.6330) on Layer M6
   violation type: Metal Spacing
       srcs: inst:u_engine net:lane3_drain_beat_data\[150\]
       bbox = (395.9870, 158.2560) - (396.0480, 158.2800) on Layer M4

A detailed route started again on R27's database with 16 more passes
(R29) went back to 337 violations in its first pass and was stopped. The
top's route now takes the router's 24 passes, like the partitions.

The timing ECO (X25) swapped 529 cells, and the final stage (D17) reads
-0.3 ps of setup at 1000 ps (``core2_tx_credit``) and -19.7 ps of hold at
FF, from ``core0_tx_flit`` into core 0's transmit buffer, on extracted
parasitics, with 23,886 cells and 1.8% SLVT. On the routed database before
the ECO the AXI read data ports missed setup by 85.1 ps, because the hold
buffers on those port paths take about 270 ps at SS.

A lead for the AXI read data registers' branch, tried on T42's placement
(K66, G73, R28, stopped before its detailed route), changed nothing,
because that branch sets the common target and so takes no pads that a
lead could remove.

``make flat-timing CORNER=SS`` of D17 with the routed partitions D16 and
D15 reads the latest register clock at 609.0 ps
(``u_lane2/drain_out_beat_data[165]_reg``), a spread of 172.4 ps from
436.6 ps at the top's ``rx_credit_queue[0]_reg``, setup -101.5 ps at the
AXI read data ports and hold +8.7 ps; at FF, the latest at 402.4 ps, a spread of 126.9 ps from
``u_tx0/entry_data[2][49]_reg``, setup +113.5 ps and hold +1.0 ps. D17 was padded for the partitions'
tree views (lane 215.3 ps, engine 204.2 ps), while the routed partitions
read 262.1 ps and 227.9 ps, so the lanes' flops stand about 47 ps later
than the top planned; against 781.6 ps and 183.6 ps on the old bus plan
(D10). The script needed one fix first: lane 0's refill chain outputs are
left open at the top, and it stopped on their missing net.

The top on the routed partitions' views (T43, K67 padded toward 541.4 ps,
G74 with no overflow) is in its route stage (R30). Its first repair's
hold buffers found no room beside the locked cells (DPL-0036), so every
cell was legalized, and its incremental global route has since run
without converging, disabling the non-default rule of clock nets to reduce
congestion, as K61's did; it was stopped after 57 minutes.

R31 repeated the route stage with the kit's delay cells allowed in its hold
repair, as the tree stage allows them. Its first hold repair then inserted
only two cells and stopped at -19.0 ps, because the AXI read data ports'
hold at FF and their setup at SS leave no common room for a delay cell,
and its final hold repair inserted 236 buffers that again found no room
(DPL-0036), so that every cell was legalized and setup fell to -167.8 ps.
The change was taken back. Both runs point at the same cause: the AXI
master's gated read data registers set the common target, so their
capture clock stands late at FF against input ports timed from the mean
arrival, and the hold buffers that this needs crowd the east channel. The
next step is a faster feed for those gates, so that their branch no
longer sets the target and can lead like the other port registers. In
K67 the read and write data gates stand 72.4 to 72.9 um and 140.9 to
141.2 um up the east channel, but their feed buffers 106.9 um and
171.7 um up, about 120 um of wire from the tap at the engine's pin, and
the read branch's feed alone takes 75 ps at SS (R27).

The top's first clean route (T44 to D20, R39)
---------------------------------------------

T44 places the top again with the straps below M7 kept 1 um from the
partitions, on the views of D16 and D15; its tree (K69) repeats K68 with
the gate feeds at their gates (Clock tree, Gate feeds after the tree). On
its global route (G78, no overflow) the route stage's repair ended at
-48.7 ps (R36, stopped): the credit return from lane 3's north edge to the
ejection unit ran about 180 um on M2 and M3 behind one buffer and took
204 ps on that hop. The global route now routes timing-critical nets on the
less resistive layers on the top (G79, G80): -35.9 ps and -0.26 ns of total
negative slack against -65.7 ps and -2.90 ns, M7's share from 5.3% to 7.8%,
still with no overflow.

The route stage then ended its repair at +0.5 ps of setup and +10.0 ps of
hold (R37), and the detailed route reached no violation after seven passes
(7,446, 918, 577, 6, 3, 3, 0) in 3,361 s with its repair: the engine's west
pins are now reached clear of the channel's straps. The timing ECO (X28)
swapped 381 cells, and the final stage (D20) reads -30.5 ps of setup at
1000 ps, from ``core3_tx_valid`` into the enable of a transmit entry's
clock gate, whose clock arrives with the gate at 244.5 ps at SS against
the registers' mean of 401.0 ps, and -15.8 ps of hold at SS (-8.7 ps at FF)
from ``mesh_ej_flit[0]`` into the ejection entries. A sign-off run of D20
with the views and layouts of D16 and D15 (not recorded) passes routing,
LVS, power, placement, grid, equivalence and the constraint checks; it
fails hold at the ejection ports by 15.8 ps at SS, 351 slew pins at SS
(308 data inputs of the transmit entries at up to 431 ps, whose core ports
stand at the north edge and whose buffers at the channels' south ends, and
two scan enables at up to 699 ps), 84 of 4,384 port registers over 52 ps
from their mean at SS (68.4 ps, ``u_inject/mesh_inj_valid_reg``), and the
static drop on VSS, 9.3% at a cell in the east channel: with the 1 um gap
on every side, the east channel's M6 straps no longer reached the VSS strap
with its feed points, 0.3 um east of the engine. VDD met its 1.5%. The gap
is now kept on the partitions' west edges only, and the top repairs slew on
its global route with the partitions' 10% margin.

R39 tried a hold margin of 25 ps in the route stage on G80: its repair
found 6,154 endpoints to repair, stopped at its buffer limit twice, found
no room for the new cells and legalized every cell, and ended at -50.0 ps
of setup and -1.1 ps of hold; it was stopped and the margin stays at 10 ps.
T45 to R40 started the top on the views of D18 and D19 with the 1 um gap on
every side, and were stopped in the detailed route for the gap's change.

The top on the routed partitions' views (T46 to D21, SO25)
----------------------------------------------------------

T46 to D21 take the top through the committed stages on the views of D18
and D19, with the straps below M7 kept from the partitions' west edges
only, the resistance-aware global route and slew repair on it. Placement
reads +13.1 ps, the tree pads toward 514.0 ps (K72), the global route has
no overflow (G83, -43.1 ps), the route stage's repair ends at +0.1 ps of
setup and +10.0 ps of hold (R41), and the detailed route reaches no
violation after seven passes (7,750, 897, 535, 7, 1, 1, 0) in 3,147 s with
its repair. The timing ECO (X30) swapped 287 cells and the final stage
(D21) reads +1.0 ps of setup at 1000 ps and -10.3 ps of hold at SS, with
22,744 cells, 1.0% SLVT.

Sign-off SO25 passes routing, LVS, DRC on its sampled windows,
equivalence, RTL comparison, gate-level simulation and the constraint
checks, fails levels because the lane's own run fails (SO24), and is open
on hold (-10.3 ps at SS,
-13.4 ps at FF, the core transmit ports into the transmit entries, 17
endpoints at SS), slew (244 pins at SS, worst 418.4 ps at a transmit
entry's data input), port register skew (61.8 ps against 52 ps,
``u_inject/mesh_inj_flit[24]_reg``, 183 of 4,384 at SS) and the static
drop on VSS (1.54% against 1.5%, 9.73 mV at the engine's node; VDD within
its limit). ``make dr12 LEVEL=niu_top`` finds no failing endpoint at 1000
ps. ``make strip-count`` on T46 fails at the south channel (73.8%) and the
first side channel's mouth (70.8%).

``make flat-timing`` of D21 with D22 and D19 reads the latest register
clock at 564.9 ps at SS (``u_lane0/drain_out_beat_data[165]_reg``), within
600 ps, and a spread of 177.6 ps from 387.3 ps at the top's transmit entry
registers, which lead the mean as input port registers; at FF 362.0 ps and
117.7 ps. Setup reads -47.7 ps at SS on the AXI handshake inputs, whose
paths carry two hold delay cells of about 110 ps each that the top's route
stage added against the top's own mean, and +140.9 ps at FF; hold +15.6 ps
and +1.5 ps. The lane's clock reroute (D22) came after D21 was built on
D18's views; the top's stages will run again on D22's.

The top's slew, drop and padding fixes (T47 to R42, T48 to D24)
--------------------------------------------------------------

Three changes answer SO25's misses at their causes. The transmit entries'
slew came from one input buffer at the north edge driving a 145 um wire to
four entry registers at the channel's south end, so placement repair now
leaves no wire longer than 100 um without a repeater
(``place_max_wire_length``; 1,499 buffers in 1,065 nets on T47). The drop
on VSS at the engine's node came from three M7 strap pairs over the
engine's M6 pins, so the M7 pitch was cut from 10.8 um to 8.64 um, which
puts four pairs over it. The port register skew and the early transmit
entries of core 3 came from padding on the M5 estimate, which reads the far
end of the trunk slow (Clock tree, Estimated against routed arrivals), so
the top pads on an M6 estimate: K73 pads toward 485.7 ps against K72's
514.0 ps on the same rule.

T47 places at +2.1 ps, K73 clocks at +0.5 ps and +4.5 ps of hold, and the
route stage's repair ends at -0.0 ps and +10.0 ps (R42). Its detailed route
fell from 8,090 violations to 57 in four passes and then held at 55 through
its stubborn-tile passes, 45 spacing markers and 7 end-of-line markers on
M6, at 15 minutes a pass, and was stopped after the eighth, before it wrote
its marker report, so the markers' places were not read. The grid is the
change on M6 against R41, which routed clean: with the pitch at 8.64 um
from 2.0 um, three strap pairs stood within 0.4 um of a lane's side edge
(at x = 96.67, 106.08 and 193.34 um), where the top reaches the lanes'
drain chain pins on M6 beside the straps' M6 to M7 vias. At 9.72 um from
2.64 um every strap pair stands at least 2.9 um from every partition edge
and four pairs still cross the engine. T48 to D24 take the top again with
that grid.

T48 places at +5.4 ps, K74 pads toward 485.7 ps and ends at -10.2 ps and
-0.4 ps of hold on the placement estimate, the global route has no overflow
(G85), and the route stage's repair ends at +3.5 ps and +10.0 ps (R43). The
detailed route reaches no violation after sixteen passes (7,340, 992, 567,
15, 4, 4, 2, 2, 2, 1, 1, 1, 1, 1, 2, 0). The timing ECO (X32) swaps 38
cells, the clock reroute stage finds no clock pin over 58 ps at TT (worst
35.1 ps) and passes the block on, and the final stage (D24) reads +0.8 ps
of setup at 1000 ps and +1.0 ps of hold, with 23,585 cells and 0.1% SLVT.

Sign-off SO28 on D24 passes 27 checks: slack (+42.4 ps of setup, +1.0 ps
of hold at SS at ``mesh_ej_flit[14]``, +4.4 ps at FF), clocks (port
registers within 49.9 ps of their mean against 52 ps, clock slew at most
35.1 ps at TT), routing, LVS, DRC, equivalence and levels, on the lanes'
and the engine's own passing runs. It fails on slew at 2 pins, two
repeater hops of 120 and 138 um at 344.2 and 346.2 ps, which the 100 um
bound had left once legalized and routed, and on the static drop: 1.62% on
VDD at ``u_lane3`` and 1.61% on VSS at ``u_engine``. In SO25 the lanes' own
run had failed and their nodes drew no current in the analysis; now every
partition draws its own run's power. The top's own cells drop at most
6.25 mV and the partitions' M6 pin shapes 3.6 to 3.8 mV, so most of the
10.2 mV lies between those pin shapes and the node at which the analysis
joins each partition's current.

The route stage's slew repair now keeps the 100 um bound as well (R44, with
490 more repeaters, 24,077 cells). Its detailed route reaches no violation
after eleven passes, the timing ECO (X37) swaps 25 cells, and the final
stage (D25) reads +1.4 ps of setup and -4.1 ps of hold. Sign-off SO29 on
D25 passes electrical (no slew pin over), and fails on hold by 4.07 ps at
SS at 4 mesh ejection endpoints (``mesh_ej_flit[14]`` into
``u_eject.entry_data[7][14]_reg``) and on port register skew, 55.3 ps at
``ej_flit[75]_reg`` against 52 ps with 105 of 4,384 registers over. The
mean arrival moved by less than a picosecond (399.9 ps in SO28, 399.2 ps
in SO29), and both figures stand within a few picoseconds of their limits
on both databases.

The top's clock ECO and strap pitch (X38 and D26, T49 to D27)
--------------------------------------------------------------

SO29's two timing misses had one cause, the routed clock of a few
branches. The mesh ejection bus registers (``ej_flit``), which capture the
ports through the bypass multiplexer, are not led like the other input
port registers, and they stood 50 to 55 ps after the mean arrival at SS.
The entries of ejection buffer 7 stood about 72 ps after the register
that the input budgets count from, and their input buffer
(``BUFx2_ASAP7_75t_R``) was already at the slowest threshold, so the ECO's
hold swaps had nothing to slow. The timing ECO now works on the clock
before it swaps data cells. Each hold miss at SS or FF gets its capture
leaf and the buffer above it at the next faster threshold, and then, one
level of the tree a pass from the top down, every clock buffer whose
registers stand on average more than 40 ps after the mean, none of them
before it, is sped up (``eco_clock_late_goal``). A pass that costs hold,
or takes setup below -50 ps before the setup swaps, is taken back. Both
steps run before the global router starts: a first version that swapped
clock buffers after it read -1,854 ps of setup, because the nets of the
swapped buffers were taken from the router's estimate.

On R44's routed database (X38) the hold step sped 7 buffers and took the
worst hold from -5.5 ps to +1.2 ps, and four late passes sped 20 buffers
and took the latest register from 55.3 to 43.6 ps after the mean, with
setup at -32.5 ps before the setup swaps and +0.5 ps after them, 50 cells
swapped in all. SO30 on D26 passes slack (+42.1 ps of setup, +2.9 ps of
hold at SS, +0.3 ps at FF) and port register skew (44.0 ps, now at the
early side, ``u_tx3/entry_data[0][47]_reg``), and fails only on the two
pending rows, which nothing fails under.

The static drop was the third miss. The analysis joins each partition's
current to its M6 supply pins at their middle, and with strap pairs every
9.72 um lane 3's middle stood 1.55 um from the nearest strap. About 2 mA a
pin crossed that M6 at 1.3 ohm/um, and the engine's middle stood about
3 um from its nearest strap of each net. The straps now stand every 8.056 um, a
twelfth of the lanes' 96.672 um pitch, from 3.256 um, which puts a pair
over the middle of every lane, within 0.3 um of the engine's, and at least
2.2 um from every partition edge. On the floorplan, with only the
partitions drawing current, the worst node fell from 13.1 to 9.7 mV on
VDD and from 10.2 to 8.1 mV on VSS, and the feed points from 460 to 550 a
net.

T49 places at +1.6 ps, K75 pads toward 485.6 ps, the global route has no
overflow (G86), and the route stage's repair ends at -2.2 ps and +10.0 ps
(R45). The detailed route reaches no violation after eight passes (9,030,
1,172, 765, 21, 5, 1, 1, 0). The timing ECO (X39) speeds 2 capture
buffers and 13 late-branch buffers and swaps 39 cells in all, the clock
reroute stage finds no clock pin over 58 ps at TT (worst 36.9 ps), and the
final stage (D27) reads +3.0 ps of setup at 1000 ps and +1.1 ps of hold,
with 24,140 cells and 0.1% SLVT.

Sign-off SO31 on D27 gives SIGNOFF PASS on all 29 checks that apply:
+44.6 ps of setup and +1.1 ps of hold at SS, port registers within
50.8 ps of their mean, clock slew at most 36.9 ps at TT, no slew pin, and
a static drop of 1.15% on VDD (7.25 mV, at ``u_lane1``) and 1.28% on VSS
(8.06 mV, at ``u_lane0``), against 1.62% and 1.61% on D25. Every lane's
node now reads within 0.01 mV of the others on VDD, where lane 0's read
7.7 mV and lane 3's 10.2 mV before. The B0 revision of D27 (B14, 25
threshold swaps) fails only port register skew at its 50 ps limit, by
0.8 ps at core 3's leading transmit entries (SB14), so the ECO's clock
step now works on both sides of the mean: a buffer whose registers stand
on average more than 40 ps before the mean, none of them after it, takes
the next slower threshold (``eco_clock_goal``).

On D27's routed database (X40) the early passes slow 36 buffers, and the
port registers then stand between 40.4 ps before and 42.7 ps after the
mean on the flow's extraction, against 50.8 ps and 50.1 ps. The ECO swaps
82 cells in all, and the final stage (D28) reads +0.2 ps of setup at
1000 ps and +1.6 ps of hold.

Sign-off SO32 on D28 gives SIGNOFF PASS again: +41.8 ps of setup and
+1.6 ps of hold at SS (+2.4 ps at FF), port registers within 42.7 ps of
their mean (``ej_flit[77]_reg``), no slew pin (worst 299.1 ps), clock slew
at most 36.9 ps at TT, the drop at 1.15% and 1.28%, and no judged DRC
marker on the deck's 207 sampled windows. The project's own checks on D28:
DR12 finds no failing endpoint at 1000 ps, scan shift passes 25 of 25
chains (35,616 flops), and flat timing with D23 and D19 passes at FF
(spread 97.4 ps, setup +191.8 ps, hold +1.4 ps) and fails at SS on setup
(-30.7 ps at 1000 ps) and spread (129.9 ps, from 155.3 ps on D25).

Flat timing of D28 shows why two groups of paths into the partitions
close at the top and miss when timed flat. On the worst one, from the
top's ``ej_flit[28]_reg`` into ``u_lane3/ej_flit_in[28]_reg``, the lane's
own part holds 204 ps of input and hold buffers and 222 ps of lane clock
tree from its pin, which flat timing derates by 5% late and early
respectively, about 21 ps in all. The lane's Liberty view does not carry
them: written at SS with and without ``set_timing_derate`` in the
session, the view comes out byte for byte the same. The top's own timing
reads that path at +14.2 ps at 1000 ps and flat timing at -21.8 ps, so
the derates account for about 21 ps of the 36 ps between them, and the
rest is not yet explained. The other group, inputs into clock gates,
counts from the flat mean arrival, which the partitions' registers raise
above the top's own. Both stand under ``flat_timing``.
