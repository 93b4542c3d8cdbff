Partitions from the final RTL
=============================

The RTL that removed the read-ahead mode of fewer-bank lanes left the
four-bank function unchanged, but synthesis maps it to other netlists (lane
40,283 cells against D30's 40,223, engine 20,464 against D29's 20,627), so
both partitions were laid out again from an empty flow: the lane on eight
threads (cores 0 to 7) and the engine on four (cores 8 to 11), side by
side. The three-bank reader and pacing that followed on the same day sit
in code that a four-bank build does not elaborate: ``make synth`` at four
banks gives both netlists byte for byte as before, so these layouts are of
the RTL as committed.

The engine
----------

The engine ran through in one pass (E15, K81, G92, R53, X45, D33). Its
global route left 23 overflowing edges, most of them on M5 over the macro
stack, where G87 had none::

  M5              172617         70168           40.65%             0 /  1 / 17
  Total           778695        339488           43.60%             2 /  1 / 23

The detailed route still ended with no violation after nine passes
(10,071, 2,401, 1,926, 158, 39, 30, 29, 29, 0) in 81 minutes, and the
timing ECO took the routed -21.6 ps to +0.4 ps at 1000 ps with threshold
swaps alone. SO40 gives SIGNOFF PASS at 1041.6 ps, and SO41 repeats it on
the RTL with the three-bank reader, with the same figures. The B0 round
B19 swaps 54 thresholds (0.21%) for +15.4 ps at 1000 ps, and SB21 gives
SIGNOFF PASS. Scan shift passes 4 of 4 chains and DR12 finds no failing
endpoint on D33 and B19.

================= =========== =========== ==========
Engine            D29         D33         B19 (B0)
================= =========== =========== ==========
Placed cells      26,827      26,178      26,178
Global overflow   0           23          
Detailed route    9 passes    9 passes
Setup, sign-off   +41.8 ps    +42.1 ps    +15.6 ps
Hold, sign-off    +4.5 ps     +5.6 ps     +5.6 ps
Sign-off          SO36 PASS   SO41 PASS   SB21 PASS
================= =========== =========== ==========

The lane
--------

The lane placed and clocked as L14 and K79 had (L15: +1.0 ps, K82: -14.0
ps and +3.9 ps of hold), and its global route G93 has no overflow. Its
route stage then went to the detailed route at -75.5 ps (R54), where the
repair itself had reached +0.0 ps::

  final |       0 |     255 |       19 |      1 |     4 |    +0.0% |    0.045 |        0.0 |        0.0 |      0 | u_staging.bank\[3\].u_bank.u_macro/wd_in[84]
  == 5_2_repair: wns -75.5 ps, tns -1634.6 ps, hold 9.9 ps, 48936 cells, utilization 59.9%, SLVT 0.0%

The incremental route after hold repair and legalization had sent nets
round crowded edges, and at -75.5 ps the lane's limit of -100 ps for a
second repair did not apply. R54 was stopped at the start of its detailed
route. In R55 the limit stood at -20 ps, the second repair ran (``==
route: second repair, setup at -75.5 ps``) and the stage reached the
detailed route at -31.6 ps. That detailed route did not converge: 26,900,
8,944, 8,300, 2,692, 2,168, 1,945, 1,817 and 1,796 violations after its
first eight passes, against 19,201, 4,744 and 4,664 in R51, with the
later passes on few workers (16 minutes of processor time in 8 minutes),
which points to one crowded region. Most were end-of-line keep-outs and
shorts on M3 and M4::

  Short                0     90     12    194      6    109      6     57      4      8
  eolKeepOut           0     99      0    193      0    271      0    138      0     24

R55 was stopped after about two hours of detailed route, before its router wrote a violation
report, so the region has not been read, and the limit went back to -100
ps. The lane therefore stays on D30, which sign-off's RTL check proves
equal to the RTL as committed (SO42), and a rebuild from this checkout
still gives a lane that has not been laid out (row partition_rebuild).

The top
-------

The top was laid out again on the views of D33 and D30 (T51, K83, G94,
R56, X46, D34), placed, clocked and globally routed on four threads and
routed on eight. Flat timing of D32 had read lane 3's ejection inputs at
-39.8 ps, where the top on the views read +2.5 ps at 1000 ps, because a
partition's view carries no OCV derate on the partition's own cells and
its input arcs are characterized without the slew of the top's long wires.
The top's flow constraints therefore give paths into the partitions 75 ps
of setup uncertainty instead of 30 ps (the hand-off constraints keep 30
ps). On D32's database that reads -42.5 ps on the same path, with 9 paths
into lane 3 below zero and 36 into lanes 2 and 3 below 40 ps, and none into
lanes 0 and 1 or the engine, so the repair had little to do. The route stage went to the detailed route at +4.7 ps, which
ended with no violation after eight passes (9,447, 1,368, 925, 36, 4, 2,
2, 0).

Flat timing of D34 with D30 and D33 at 1000 ps (``make flat-timing``):

================================= ================ ================
At SS                             D32, D30, D29    D34, D30, D33
================================= ================ ================
Setup, worst (ps)                 -39.8            -31.2
Setup into the partitions (ps)    -39.8 (lane 3)   met
Worst endpoint                    lane 3 ejection  core 3 transmit
                                  input            entry gate
Hold (ps)                         +22.5            +20.6
Latest clock arrival (ps)         550.8            533.0
Spread of arrivals (ps)           132.6            128.4
================================= ================ ================

The partitions' inputs now meet setup flat. What fails is the top's own
input ports, which count from the flat mean arrival, raised above the
top's own mean by the partitions' registers: core 3's and core 0's
transmit entry gates at -31.2 to -24.1 ps. At FF everything passes (setup
+178.8 ps, hold +1.3 ps, spread 96.2 ps). The strip count of T51 reads
74.8% at the first side channel's mouth (81.3% on T50) and 68.6% in the
south channel (76.0%), so only the mouth still fails.

Sign-off of the top (SO43) passes every check but slack. Hold at FF misses
at five input registers of the core receive credits, by 11.0 ps at
``rx_credit[2]_reg`` from ``core2_rx_credit`` and by 6.2 to 7.5 ps at
``rx_credit_queue[12]`` to ``[15]`` from core 3, 39.2 ps in all::

  fail hold/func/FF: -0.011036 ns (at least 0), core2_rx_credit to rx_credit[2]_reg/D; 5 of 14220 endpoints miss, by 0.03917 ns in all

The registers' clock arrives at FF 64 ps after the register that the
budgets count from, through a leaf net with 53 ps of slew, and their input
paths hold an RVT hold buffer, an RVT input buffer and an RVT AND gate, so
no threshold move slows them further. The route stage had left them at
+10 ps on the global route, and the detailed route took them to -14.6 ps.
The timing ECO moved them to -11.7 ps, and the final stage read +4.9 ps,
because with both corners in one session the constraints pick the
register that the budgets count from at SS, where sign-off, one corner a
run, picks it at FF. The B0 round B20 (26 threshold swaps, +20.3 ps of
setup at 1000 ps) reads the same -11.3 ps of hold, since it repairs no
hold, and it was not signed off. The mend is a hold ECO that adds delay on
these five inputs and routes the changed nets on D34, which has not been
written yet. Until then the top's last SIGNOFF PASS is SO37 on D32, which
stands on the engine's earlier D29.

The lane's crowded corner
-------------------------

The route stage of G93 was run again with R55's setting and a violation
report after every pass (R57, six threads, stopped after its third pass).
It repeated R55's counts exactly (26,900, 8,944, 8,300). Of the 8,300
violations after the third pass, 2,239 lie in one square of 8.64 um at
x = 25.9 to 34.6 um and y = 181.4 to 198.7 um, at the north edge beside
the west side of the ejection queue stack, and no other square holds more
than 259::

  [('Lef58EolKeepOut', 1063), ('Short', 595), ('Metal Spacing', 337), ('Lef58SpacingEndOfLine', 226), ...]
  [('net:rx_flit[*]', 312), ('net:clknet_0_u_ingress.entries\[3\].entry_clk', 58), ('net:ej_flit[*]', 51), ...]

The nets named there are the receive outputs to the north pins, the ejection
inputs and the clock nets of the ingress entries. Both queue macros had
their pins on their west side (R0), so the queue's write data from the
ingress and its read data to the receive register, 256 wires in all, met
there with the north pins' own nets. On the repaired global route that R57
handed to the router, 13 squares of 4.32 um between x = 21.6 and 34.6 um
from y = 172.8 um up hold cells over 0.92 to 1.01 of their area, and 5
beside the stack's east side 0.91 to 0.98. The global route databases of
G90, which D30 came from, and of G93 read up to 1.01 in the same corner,
so D30 met the same crowding, which R51 routed only in fifteen passes.

A trial in a copy of the flow mirrors the lower queue half (MY), so that
its pins face east and the two halves split their wires between the two
sides of the column (L16, K84, G95, R58, six threads). The busiest square
at placement fell from 0.83 to 0.76, the global route overflows on 2
edges (G93: none), and the route stage reached the detailed route at
-48.2 ps with the committed setting, where R54 read -75.5 ps:

============================ ======================== ========================
Detailed route passes        R55 (G93, both R0)       R58 (G95, lower half MY)
============================ ======================== ========================
1 to 5                       26,900  8,944  8,300     26,346  8,404  7,730
                             2,692  2,168             1,878  1,281
6 to 10                      1,945  1,817  1,796      1,088  972  907  700  684
11 to 15                     stopped                  667  538  385  372  368
16 to 20                                              368  350  2,192  760  496
21 to 23                                              384  310  200
============================ ======================== ========================

The mirrored half roughly halves the count at every pass from the fifth
on, but the trial had not converged by its 23rd pass, where the stage's
limit of 24 passes was about to end it, so it is not taken into the
committed flow. Its violations have not yet been placed on the layout,
and the lane stays on D30 (row partition_rebuild). The next trial should
read where the last few hundred lie before moving the stack or spreading
the north pins.

What was not run: sign-off of B20, flat timing of the B0 revisions, and the
lane's B0 revision on the final RTL (SB18 on B17 stands, of the same
netlist).
