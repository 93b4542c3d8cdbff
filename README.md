# Accentor-NIU

Accentor-NIU is the message-overflow network interface of one four-core
cluster in a many-core processor. It sits between the cluster's mesh router
and its four cores. When a core's receive queue is full, arriving flits spill
through on-chip staging to a ring in the L2 and are reinjected later in
arrival order, so request-reply traffic never stalls the mesh. The cores'
outgoing messages leave through the same block. It is built in ASAP7 for
960 MHz (base revision), with a 1.0 GHz revision to follow by timing ECO.

The design has three levels: the top (`niu_top`), four receive lanes
(`niu_lane`, hardened, one per core) and the spill engine (`niu_engine`,
hardened), with 29 SRAM macros.

![The whole block routed and filled: four lanes and the engine in one row, the top in the strips and channels around them, with its M7 straps over the partitions (run D36 on the routed partitions' views)](runs/images/niu_top_6_final.png)

Four faults have been mended since the last full sign-off of the whole
block. A queue whose core takes no flits no longer stops the refills of the
other queues of its lane, the engine's AR queue holds 8 reads so that two
lanes reinject from memory at full rate, the top's constraints time ARID
bit 5, which they had held at 0, and a lane built with two or three staging
banks keeps the drain and refill request rules, with the engine pacing it by
its bank count and, at three banks, by ring. Each mend has a test that
fails on the design before it (`test=ring_full`, `test=interleave`, `make
sdc-constants`, `make lane-bench`). At four banks the RTL as committed
synthesizes to the same netlists with or without the three-bank code.

The engine was laid out again from the RTL as committed (D33) and gives
SIGNOFF PASS at 1041.6 ps (SO41) and in the B0 revision at 1000 ps (SB23 on
B19, 54 threshold swaps, 0.21%). The lane stands on D30, which sign-off's
RTL check proves equal to the RTL as committed (SO42 PASS at 1041.6 ps,
SB24 in the B0 revision). Its layout from this RTL has not been finished,
because the detailed route of R55 did not converge at a crowded corner
beside the ejection queue stack, and a trial with one queue half mirrored
(R58) halved the violations but had not converged after 23 passes (row
partition_rebuild).
The top, laid out again on the views of D33 and D30 (D34), missed hold at
FF by 11.0 ps at five input registers of the core receive credits (SO43),
because every flow stage times both corners in one session and there picks
the register that the port budgets count from at SS. A hold ECO stage
(`make hold`) times FF alone, as sign-off does, puts a delay cell on each
input port net under 10 ps and routes the new nets with every other net
held (H2, 26 cells). Its result D36 gives SIGNOFF PASS at 1041.6 ps (SO46:
setup +42.2 ps, hold +1.5 ps) and in the B0 revision at 1000 ps (SB25 on
B21). A two-bank lane meets its rates in the lane
bench but not in the whole NIU, and a three-bank lane meets them in the
lane bench (750 against 750) but not in the whole NIU (row fewer_banks).
The testbench passes with its mutant and coverage checks, with a white-box
build that checks the refill chain and reaches every case of the lending
review, LR1 to LR12, a lane bench at two, three and four banks and a run of
the whole NIU at two and three banks. The design is not released (see Open
items).

The top's buses have been replanned by count: the nets that must cross the
top's strips, counted on the placed top (`make strip-count`), needed 182%
of the north strip's usable tracks and 122% of the south channel's (T36),
so the refill bus now runs through the lanes as a chain, engine to lane 3
to lane 0, and the transmit merge chain runs in the south channel. The
top's clock trunk is built as the Design Plan derives it, one buffer and
tap under each partition pin. Its M7 straps stand every 8.056 um, a
twelfth of the lanes' pitch, with a pair over the middle of every
lane and within 0.3 um of the engine's middle, where the drop analysis
joins each partition's current. That took the top's static drop from
1.62% and 1.61% (SO29 on D25) to 1.15% and 1.28% (SO31 on D27, SO32 on
D28), and it reads 1.39% and 1.17% on D32 (SO37) and on D36 (SO46). The timing ECO on the routed database now also moves clock buffers
by threshold: the capture leaves of hold misses, and branches whose
registers stand more than 40 ps from the mean arrival. That took hold at
the mesh ejection ports from -4.1 ps to +1.6 ps and the port registers
from 55.3 ps to within 42.7 ps of their mean (SO29, SO32), inside the B0
revision's 50 ps. On D32 the ECO may spend setup down to -80 ps on these
moves, which the setup swaps then recover, and the port registers stand
within 40.7 ps (SO37).

The flow now reads the constraints after the parasitics in every stage
after the tree, so that the port budgets count from the same register as
in sign-off (the lane's refill ports read +4.4 ps of hold where sign-off
read -7.7 ps), routes the top's timing-critical nets on the less
resistive layers, and keeps the top's straps below M7 away from the
partitions' west edges, where the engine's chain pins stand.

The B0 revision is made by rounds of threshold swaps of the same
footprint on a copy of each level's routed base database, so no wire is
routed again (`eco/`, `make b0`), and `make signoff` builds and signs off
both revisions with the project's own checks. A first round that also
sized and buffered lost its slack in the route of its neighbours (B1).
The top's round on D32 (B18) swaps 69 thresholds (0.29% of its cells,
against 3%) for +20.8 ps of setup at 1000 ps on its own timing, and its
sign-off SB20, on the partitions' B0 views and runs, gives SIGNOFF PASS
with port registers within 40.7 ps of their mean against the revision's
50 ps and a static drop of 1.43% and 1.20%. Its DR12 finds no failing
endpoint and scan shift passes 25 of 25 chains. The round on D36 (B21) swaps 23 thresholds
(0.09%) for +20.1 ps of setup at 1000 ps, and its sign-off SB25 gives
SIGNOFF PASS with +20.2 ps of setup, +1.5 ps of hold, port registers
within 39.4 ps of their mean and a static drop of 1.43% and 1.20%. The
partitions' B0 runs were repeated on the RTL as committed for it (SB23,
SB24), since the top's sign-off takes a partition's run only when it is
newer than the RTL. DR12 finds no failing endpoint on B21, and scan shift
passes 25 of 25 chains.

RTL freeze is declared: the RTL as committed is frozen, with the outline
below (Design Plan, RTL freeze). Later RTL changes need a reason from a
report, a review finding or a failing test. Six have followed. Three mend
faults that failing tests found (the refill pick, the AR queue depth and
the request rules of lanes with fewer staging banks, which leaves the
four-bank function unchanged),
and three were made for the top's global route: the transmit heads meet in a chain of merge stages,
one beside each buffer (G10 and G11), each popped head is held in a
register beside its buffer, with the heads merged by an OR (T27 to T30),
and the refill bus runs through the lanes as a chain (T36), all with the
same protocol at the ports (the second delays an injected flit by one
cycle). The refill chain made the lane 425 cells larger, so at its
starting utilization it is 0.432 um wider and the side channels narrower on
the same die (L11, T40). The outline below is the one that the partitions
and the top now use.

| Outline | Size and place (um) |
|---|---|
| Die | 443.880 x 221.940 |
| Lanes | 87.264 x 198.180 each, at x = 9.408, 106.080, 202.704, 299.376, y = 11.904 |
| Engine | 38.448 x 198.180, at x = 396.048, y = 11.904 |
| Channels | side 9.384 to 9.420, north strip 11.856, south channel 11.904 |

## Targets and results

Run names refer to the table in `runs/runs.rst` and to the testbench runs
(`test=NAME`) of the sign-off command's bench check on the RTL as
committed. The routed partitions are lane D30 and engine D33, and the top
is D36 on their views. Earlier runs named in a row are of earlier
partitions or RTL. Figures that rest on the SRAMs' typical-only views, or at the
top on the partitions' abstracts, are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Placed WNS at SS, 1000 ps, 5% OCV, 30 ps uncertainty, ideal clocks | at least -50 ps at every level | lane +0.4 ps, engine -8.5 ps; top +0.8 ps on the partitions' routed views (estimate) | L14, E15, T51 |
| WNS and hold after the clock tree, propagated clocks | at least -50 ps, hold met | lane +0.9 ps and +7.8 ps, engine +1.8 ps and +8.7 ps (estimates); top -1.9 ps and +1.6 ps (estimate) | K79, K81, K83 |
| WNS and hold after repair on the global route | at least -50 ps, hold met | lane +0.3 ps and +10.0 ps, engine -28.3 ps and +10.0 ps (estimates); top +4.7 ps and +10.0 ps (estimate) | R51, R53, R56 |
| Cells, placed, without taps | about 110,000 in all, planned sizes corrected to the placed counts (Design Plan, Levels); sign-off holds each level's logic cells to its cap | lane 44,136, engine 22,140, top 21,051, about 219,700 in all; engine 18,991 logic cells against 60,000 | L14, E15, T51, SO41 |
| SRAM macros | 29 | 29 (16 staging banks, 8 ejection queue halves, 1 descriptor, 4 reorder buffer) | L11, E13 |
| Staging banks per lane | fixed at 4 by the 29 macros and the four-bank rates | 4 | Design Plan, Levels |
| Partition utilization at the floorplan | lanes 52%, engine 54% | lane 51.8%, engine 54.2% | L11, E13 |
| Die aspect and channels | 2:1, channels at most 12 um | 443.88 x 221.94 um, side channels 9.384 to 9.420 um, north strip 11.856 um, south channel 11.904 um | T40 |
| SLVT share | at most 22% in the base, 25% in B0 | base: lane 0.2%, engine 0.0%, top 0.2%; B0: lane 0.6%, engine 0.2%, top 0.3% | D30, D33, D36, B17, B19, B21 |
| Ejection rate, every flit spilling | at least 1000 flits per 1000 cycles | 1000 | `test=workload` |
| Reinjection rate from memory, slowest lane | at least 1000 flits per 1000 cycles | 1000 | `test=workload` |
| Interleaved queues, ejection and reinjection | at least 1000 each | 1000 and 1000 | `test=interleave` |
| Two lanes reinjecting from memory, nothing spilling, reads in order and in any order | at least 1000 flits per 1000 cycles each | 1000 on rings 2, 43, 0 and 41 (940 and 944 on rings 2 and 43 before the AR queue held 8 reads) | `test=interleave` |
| Refill of a queue beside a queue of the same core whose core takes nothing | every flit delivered in order | 104 of 104 in 170 cycles (4 of 104 before the refill pick passed a queue that does not fit) | `test=ring_full` |
| One lane at two and three staging banks: drain and refill requests outstanding, drain and reinjection at B/4 of a flit per cycle | the lane bench cases (Design Plan, Lane bench) | every case passes at two, three and four banks: drain and reinjection from memory 500, 750 and 1000 against 500, 750 and 1000 (three banks read 500 and 500 on 5d66372, before the two-block reader, and every case failed at two and three banks on a0d10a4, before the fewer-bank mend) | `make lane-bench` on 96218dd |
| The whole NIU at two and three staging banks | every flit in order; rates at 250B | every functional run passes; two banks: ejection 422, slowest lane's reinjection 348, two lanes from memory 350 to 400 against 500 (be033e7); three banks: ejection 582, slowest lane's reinjection 563, interleaved 497 and 500, two lanes from memory 564 to 654 against 750 (2253342), listed open | `make system-banks` on be033e7 and 2253342 |
| Bypass latency, mesh port to core port | at most 5 cycles | 4 | `test=workload` |
| One queue spilling and reinjecting from memory at once; two lanes reinjecting while the cluster spills | 1000 flits per 1000 cycles | 800; ejection 963 and the two lanes 745 and 773, listed open | `make whitebox` |
| Mutants caught | 85% of all, 70% of control | engine 90.0% and 100% (SO41); lane 90.0% and 75.0% (SO42); top 86.7% and 80% (SO46) | SO41, SO42, SO46 |
| Coverage of lines and branches, all benches together | at least 90% each | engine 98.9% and 97.6% (SO41); lane 99.6% and 99.7% (SO42); top 99.1% and 98.7% (SO46) | SO41, SO42, SO46 |
| Clock insertion inside a partition | within the partition's share (Design Plan, Clock insertion and skew: 310 ps for the engine, 340 to 473 ps for the lanes) | mean arrival in the routed views: lane 263.3 ps, engine 237.8 ps at SS | D30, D33 |
| Routed timing at the sign-off period, 1041.6 ps | setup and hold met | engine +42.1 ps and +5.6 ps (SO41, PASS); lane +40.7 ps and +4.4 ps (SO42, PASS); top +42.2 ps and +1.5 ps (SO46 on D36, PASS; D34 before the hold ECO read -11.0 ps of hold at FF into five core receive credit registers, SO43) | SO41, SO42, SO46, SO43 |
| B0 routed timing at 1000 ps | setup and hold met, at most 3% of cells changed | engine +15.6 ps and +5.6 ps, 54 cells (0.21%), SIGNOFF PASS; lane +20.0 ps and +4.4 ps, 190 cells (0.39%), SIGNOFF PASS; top +20.2 ps and +1.5 ps, 23 cells (0.09%), SIGNOFF PASS | SB23, SB24, SB25 |
| Slew at data pins (320 ps at every corner) and clock pins (60 ps at TT) | no pin over | engine none (worst 291.3 ps), clock pins at most 44.7 ps; lane none (worst 309.9 ps at FF), clock pins at most 45.6 ps; top none, clock pins at most 55.4 ps | SO41, SO42, SO46 |
| Routing and DRC | no violation | every level: router check clean and the kit's DRC deck passes on its sampled windows; the lane's detailed route ends with no violation after fifteen passes (R51), the engine's after nine (R53), the top's after eight (R56), and the hold ECO's two rounds with none (H2) | SO41, SO42, SO46, R51, R53, R56, H2 |
| Static IR drop | at most 1.5% | engine 0.66% (VDD) and 0.78% (VSS), lane 0.50% and 0.52%; top 1.39% and 1.17% with every partition loaded | SO41, SO42, SO46 |
| Equivalence, RTL comparison, gate-level simulation, LVS trace | pass | every level passes all four; the lane's final netlist D30 is proved equal to the RTL as committed | SO41, SO42, SO46 |
| Scan shift through every chain | every chain | engine 4 of 4 in both revisions, 1,236 flops a chain; lane 4 of 4 in both revisions, 1,578 flops a chain; 25 of 25 through the whole block of D36 and of B21, 35,779 flops | `make scan-shift`, D33, B19, D30, B17, D36, B21 |
| DR12: cells on the worst paths of failing endpoints at 1000 ps | at most 3% of the level | no failing endpoint on the engine (D33, B19), the lane (D30, B17), nor on the top (D36, B21) | `make dr12` |
| Nets across the top's strips and channels, placed top | at most 70% of the usable tracks | the first side channel's mouth reads 74.8% and fails, the south channel 68.6% (T51); 81.3% and 76.0% on T50; 182.4% and 121.8% on the old bus plan | `make strip-count`, T51, T50, T36 |
| DR10: top global route, north strip and south channel | zero overflow; M2, M4, M6 use reported | 0 with the clock tree on the routed partitions' views; 7,157 on the old bus plan | G94, G56 |
| Top clock tree and route | balanced with the partitions, routed | trunk as designed, padded on an M6 estimate; routed with no violation (R56); port registers within 39.4 ps of their mean at SS (SO46), against 52.1 ps in the base and 50 ps in B0 | K83, R56, SO46 |
| Clock insertion and skew through both levels | at most 600 ps and 100 ps | 533.0 ps latest and 128.4 ps spread at SS, 342.2 ps and 96.1 ps at FF: insertion met, spread fails at SS; 550.8 ps and 132.6 ps on D32, 564.9 ps and 177.6 ps on D21, 781.6 ps and 183.6 ps on the old bus plan | `make flat-timing` on D36 with D30 and D33, D32, D21, D10 |

## Running it

The required tools are the installed sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
the Debian package `rumur`.

The test command is `make ci`. It runs, side by side, `signoff run --only
lock,design,bench,mutants,coverage` for every level, the lane through global placement
with the floorplan check and its self-test, `signoff run --early` on the
lane's placed database and on the engine's and top's synthesized netlists,
the check of the top's case analysis against the RTL with its self-test,
the white-box bench with its self-test, and the lane bench at two, three
and four staging banks.
`.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make synth LEVEL=L` | synthesis with scan flops (`L` is `niu_lane`, `niu_engine` or `niu_top`) |
| `make floorplan LEVEL=L` | floorplan, macros, pins and power grid |
| `make place LEVEL=L` | global and detailed placement with repair at 1000 ps |
| `make cts LEVEL=L` | clock tree, with the clock gates fed by buffers of their own from the root and every branch padded to the latest |
| `make global-route LEVEL=L` | global route |
| `make route LEVEL=L` | repair on the global route and detailed route |
| `make eco LEVEL=L` | timing ECO on the routed database by threshold swaps for slew, setup and hold, and of clock buffers for hold misses and for branches far from the mean arrival, which move no wire |
| `make reroute LEVEL=L` | clock reroute ECO on the timing ECO's database: clock nets with a pin over 58 ps at TT are routed again while every other net keeps its wires, checked against the router's rules with any neighbour that a marker names routed again in the next round; a block with module hierarchy (the top) stops here if it has such a net |
| `make hold LEVEL=L` | hold ECO on the reroute's database, for a level with hold settings of its own (the top): timed at FF alone, as sign-off does, each input port under the margin gets a delay cell on its own net where setup at SS keeps the reserve, and the new nets are routed while every other net keeps its wires, checked against the router's rules with any neighbour that a marker names routed again in the next round, then copied back into the database that keeps the module hierarchy; `make final` takes its result (`FINAL_FROM=5_5_reroute` leaves it out, `FINAL_FROM=5_3_eco` the reroute too, `FINAL_FROM=5_route` the timing ECO as well) |
| `make slew LEVEL=L` | slew ECO on a partition's timing ECO database: drivers resized and buffers added through the resizer, every signal wire routed again; not yet in the final stage's path (`FINAL_FROM=5_4_slew` takes it) |
| `make final LEVEL=L` | fill, extraction, final database, netlist, DEF and GDS |
| `make abstract LEVEL=L` | LEF and one Liberty view for each corner of a finished partition |
| `make place-all` | both partitions to their views, then the top placed on them |
| `make scan-shift LEVEL=L` | shifts a pattern through every scan chain of a level's netlist (Icarus), with `scan-shift-selftest` |
| `make xcheck` | four-state reset simulation of the RTL and the synthesized netlists (Icarus), with `xcheck-selftest` |
| `make check-floorplan LEVEL=L` | holds a placed database to the floorplan and scan targets |
| `make bank-count` | lane cell counts at each legal `STAGING_BANKS` |
| `make top-paths` | the placed top's own paths, with the partition boundaries left out |
| `make model` | the two Murphi protocol models, and `make -C model faults` their fault variants |
| `make flat-timing CORNER=SS` | flat timing of all levels together from their routed netlists and parasitics, with `flat-timing-selftest` (also `CORNER=FF`) |
| `make dr12 LEVEL=L` | failing endpoints at 1000 ps and the cells on their worst paths against 3% of the level |
| `make strip-count` | nets across each cut of the top's strips and channels on the placed top, against 70% of the usable tracks, with `strip-count-selftest` |
| `make strip-usage` | M2, M4 and M6 use in the top's north and south strips after global route, with `strip-usage-selftest` |
| `make whitebox` | the testbench built with its internal monitors (refill chain, lending states) and run on every bench run, the lending and review cases and the listed throughput limits, with `whitebox-selftest` |
| `make lane-bench` | one lane driven at its partition ports with a model of the engine, at two, three and four staging banks (`STAGING_BANKS=N` for one count), each case's figure against its bar, with `lane-bench-selftest` |
| `make system-banks` | the top-level testbench on the whole NIU with its lanes and engine built at two and three staging banks (`STAGING_BANKS=N` for one count), every flit checked and each rate figure held to the bar restated for that count, with `system-banks-selftest` |
| `make sdc-constants` | every partition pin that the top's constraints hold constant must be tied in the RTL, with `sdc-constants-selftest` |
| `make power-sources` | the top's supply feed points where the chip's M8 grid crosses its M7 straps, into `signoff/niu_top.sources.toml` |
| `make b0 LEVEL=L` | a B0 timing ECO round on a copy of the level's finished base database, with fill, extraction, GDS and views in `build/L_b0/` (`make b0-all` for every level, partitions first) |
| `make handoff LEVEL=L REVISION=base` | the hand-off views of a level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, databases) in `build/handoff/` (`REVISION=b0`, `make handoff-all`) |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks (outside CI; the engine's route stage alone took 2.5 hours at four threads in R16) |
| `make ci` | the landing checks above |

Each stage saves its database in `build/LEVEL/` and reruns only when the
content of its inputs changes. Make `build/` a link to a scratch folder if you
want it outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every level, the SRAM, clock gate and synchronizer wrappers, and the macro simulation models |
| `tb/` | the self-checking top-level testbench, its reference model and its router, core, L2 and register port models; in `tb/lane/` the lane bench and its engine model |
| `model/` | the Murphi models of the message protocol and the spill-decision pipeline |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the Tcl flow library, the per-block setup and floorplan scripts, and the floorplan check |
| `signoff/` | the sign-off configuration and locked limits of every level, and the open items |
| `doc/` | the Design Plan, the Interface Specification, the Integration Notes and the design review |
| `runs/` | the run table, the records of the runs that decided something, and layout pictures |

## Open items

What is not met yet is listed in `signoff/pending`, each with its figure.
The engine gives SIGNOFF PASS in both revisions on its database from the RTL
as committed. The lane gives SIGNOFF PASS in both revisions on D30, which
was synthesized before the last RTL changes. Sign-off proves it equal to the
RTL as committed, but a rebuild from this checkout maps another netlist of
the same function, whose detailed route did not converge (R55, 1,796
violations after eight passes, row partition_rebuild). The top on the views
of D33 and D30 (D36, after the hold ECO) gives SIGNOFF PASS in both
revisions (SO46, SB25). A lane with two staging banks meets its rates in the lane
bench but misses them in the whole NIU, because its head and tail regions
of 16 slots do not cover lane 0's chain round trips, and a lane with three
banks meets them in the lane bench and misses them in the whole NIU, 497 to
654 against 750 (row fewer_banks). Through both levels (D36 with D30 and
D33) the spread of clock arrivals reads 128.4 ps at SS against 100 ps (96.1
ps at FF, met), and setup at 1000 ps misses at SS by up to 32.8 ps at the
top's core transmit inputs (12.5 ps in the B0 revision), which count from the flat mean arrival (`make
flat-timing`). No path into a partition misses flat, since the top's flow
repairs those paths with 45 ps more setup uncertainty. The strip count
reads 74.8% at the first side channel's mouth against 70% (T51), although
the top's global route has no overflow and its detailed route no
violation. Two throughput limits that the review of the bus plan found stay
open, and no release is made yet. The partitions were built in an earlier
revision from an empty build folder (`runs/refill_round.rst`), but not by
one `make signoff` of a clean checkout.
