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

![The whole block routed and filled: four lanes and the engine in one row, the top in the strips and channels around them, with its M7 straps over the partitions (run D44 on the views of the routed partitions D43 and D42)](runs/images/niu_top_6_final.png)

Every level is built from the RTL as committed by one flow, from an empty
build folder: the partitions side by side, the lane on eight threads and
the engine on four, then the top on their views on eight (`make
signoff`). One such run of a clean checkout signs off every level. The
lane (D43) and the engine (D42) give SIGNOFF PASS at 1041.6 ps (SO53,
SO52), and so does the top on their views (D44, SO54). In the B0 revision
at 1000 ps all three give SIGNOFF PASS (SB35, SB34, SB36), with the
lane's port registers within 31.9 ps of their mean clock arrival at SS
and the top's within 41.1 ps, against 50 ps. The record of the run is in
`runs/rebuild.rst`.

The lane's outline is fixed at 87.264 x 198.180 um, so its pins and the
top's channels stay where the top's floorplan expects them when its cell
count changes. Its 272 north pins stand in flit bit order across 43 um of
the north edge, and the two ejection queue halves face the sides where
their bits' pins stand. The top carries its east-west buses by count
(`make strip-count`): the refill bus runs through the lanes as a chain,
engine to lane 3 to lane 0, and the transmit merge chain runs in the south
channel. Its clock trunk is built as the Design Plan derives it, one buffer
and tap under each partition pin. Its M7 straps stand every 8.056 um, a
twelfth of the lanes' pitch, with a pair over the middle of every lane and
within 0.3 um of the engine's middle, where the drop analysis joins each
partition's current.

The flow reads the constraints after the parasitics in every stage after
the tree, so that the port budgets count from the same register as in
sign-off, and routes the top's timing-critical nets on the less resistive
layers. On the routed database the timing ECO swaps thresholds for slew,
setup and hold and speeds the capture clock buffers of hold misses, and in
the top and the lane it also moves by threshold the clock buffers of
branches whose registers stand more than 40 ps (top) or 30 ps (lane) from
the mean arrival. The clock reroute stage routes any clock net with a pin
over 58 ps at TT again. The hold ECO stage of the top and the lane times
FF alone, as sign-off does, and puts a delay cell on each input port net
under 10 ps (top) or 5 ps (lane) while every other net keeps its wires. The B0 revision is made by rounds
of threshold swaps of the same footprint on a copy of each level's routed
base database, so no wire is routed again (`eco/`, `make b0`).

The testbench passes with its mutant and coverage checks, with a white-box
build that checks the refill chain and reaches every case of the lending
review, LR1 to LR12, a lane bench at two, three and four banks and a run of
the whole NIU at two and three banks. Lanes with two and three banks meet
their rates in the lane bench and in every run of the whole NIU but two: one
queue spilling and reinjecting from memory at once, which its own staging
slots cannot carry at either count, and at three banks one queue spilling
into a lane that also refills, which reads one flit short of 750 (row
fewer_banks). The design is not released (see Open items).

RTL freeze is declared (Design Plan, RTL freeze). Later RTL changes need a
reason from a report, a review finding or a failing test. Six have
followed. Three mend faults that failing tests found: the refill pick
(`test=ring_full`), the AR queue depth (`test=interleave`) and the rules
of lanes with fewer staging banks (`make lane-bench`, `make
system-banks`), which leave the four-bank netlists unchanged. Three serve the top's global route: the
transmit heads meet in a chain of merge stages, one beside each buffer,
each popped head is held in a register beside its buffer, and the refill
bus runs through the lanes as a chain, all with the same protocol at the
ports (the held head delays an injected flit by one cycle). The top's
constraints time ARID bit 5 (`make sdc-constants`). The outline below is
the one that the partitions and the top are built on.

| Outline | Size and place (um) |
|---|---|
| Die | 443.880 x 221.940 |
| Lanes | 87.264 x 198.180 each, at x = 9.216, 105.744, 202.224, 298.752, y = 11.904 |
| Engine | 39.312 x 198.180, at x = 395.232, y = 11.904 |
| Channels | side 9.216 to 9.336, north strip 11.856, south channel 11.904 |

## Targets and results

Run names refer to the table in `runs/runs.rst` and to the testbench runs
(`test=NAME`) of the sign-off command's bench check on the RTL as
committed. The routed partitions are lane D43 and engine D42, and the top
is D44 on their views, all built by one `make signoff` of a clean
checkout. Earlier runs named in a row are of earlier partitions or RTL. Figures that rest on the SRAMs' typical-only views, or at the
top on the partitions' abstracts, are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Placed WNS at SS, 1000 ps, 5% OCV, 30 ps uncertainty, ideal clocks | at least -50 ps at every level | lane +3.2 ps, engine -8.5 ps; top +3.2 ps on the partitions' routed views (estimate) | L20, E17, T56 |
| WNS and hold after the clock tree, propagated clocks | at least -50 ps, hold met | lane +1.9 ps and +6.2 ps, engine +1.8 ps and +8.7 ps (estimates); top -18.7 ps and +4.2 ps (estimate) | K94, K93, K95 |
| WNS and hold after repair on the global route | at least -50 ps, hold met | lane -4.6 ps and +10.0 ps, engine -28.3 ps and +10.0 ps (estimates); top -44.8 ps and +10.0 ps (estimate) | R65, R64, R66 |
| Cells, placed, without taps | about 110,000 in all, planned sizes corrected to the placed counts (Design Plan, Levels); sign-off holds each level's logic cells to its cap | lane 43,157, engine 22,140, top 21,094, about 215,900 in all; logic cells: lane 37,943 and engine 18,991 against 60,000 | L20, E17, T56, SO53, SO52 |
| SRAM macros | 29 | 29 (16 staging banks, 8 ejection queue halves, 1 descriptor, 4 reorder buffer) | L11, E13 |
| Staging banks per lane | fixed at 4 by the 29 macros and the four-bank rates | 4 | Design Plan, Levels |
| Partition utilization at the floorplan | lanes 52%, engine 54% | lane 52.1% (its fixed outline), engine 54% | L20, E17 |
| Die aspect and channels | 2:1, channels at most 12 um | 443.88 x 221.94 um, side channels 9.216 to 9.336 um, north strip 11.856 um, south channel 11.904 um | T56 |
| SLVT share | at most 22% in the base, 25% in B0 | base: lane 0.2%, engine 0.0%, top 0.2%; B0: lane 0.4%, engine 0.2%, top 0.4% | D43, D42, D44, B29, B28, B30 |
| Ejection rate, every flit spilling | at least 1000 flits per 1000 cycles | 1000 | `test=workload` |
| Reinjection rate from memory, slowest lane | at least 1000 flits per 1000 cycles | 1000 | `test=workload` |
| Interleaved queues, ejection and reinjection | at least 1000 each | 1000 and 1000 | `test=interleave` |
| Two lanes reinjecting from memory, nothing spilling, reads in order and in any order | at least 1000 flits per 1000 cycles each | 1000 on rings 2, 43, 0 and 41 (940 and 944 on rings 2 and 43 before the AR queue held 8 reads) | `test=interleave` |
| Refill of a queue beside a queue of the same core whose core takes nothing | every flit delivered in order | 104 of 104 in 170 cycles (4 of 104 before the refill pick passed a queue that does not fit) | `test=ring_full` |
| One lane at two and three staging banks: drain and refill requests outstanding, drain and reinjection at B/4 of a flit per cycle | the lane bench cases (Design Plan, Lane bench) | every case passes at two, three and four banks: reinjection from memory 500, 750 and 1000 and drain 750, 800 and 1000 against 500, 750 and 1000, for blocks of one queue and of different queues (a lane that refills nothing drains faster than B/4, since its reader also takes the refill writer's bank slots) | `make lane-bench` on ded54a4 |
| The whole NIU at two and three staging banks | every flit in order; rates at 250B | every functional run passes; two banks: ejection 500, every lane's reinjection 500 (lane 0 with the L2 at 8 cycles too), interleaved 750 and 500, ejection beside two reinjecting lanes 700; three banks: ejection 749, every lane's reinjection 750 (lane 0 with the L2 at 11 cycles too), interleaved 800 and 750, ejection beside two reinjecting lanes 800; one queue spilling and reinjecting at once 400 and 600; the misses listed open (row fewer_banks) | `make system-banks` on ded54a4 |
| Bypass latency, mesh port to core port | at most 5 cycles | 4 | `test=workload` |
| One queue spilling and reinjecting from memory at once; two lanes reinjecting while the cluster spills | 1000 flits per 1000 cycles | 800; ejection 963 and the two lanes 745 and 773, listed open | `make whitebox` |
| Mutants caught | 85% of all, 70% of control | engine 90.0% and 100% (SO52); lane 86.7% and 70.0% (SO53); top 86.7% and 75.0% (SO54) | SO52, SO53, SO54 |
| Coverage of lines and branches, all benches together | at least 90% each | engine 98.9% and 97.6% (SO52); lane 99.6% and 99.7% (SO53); top 99.1% and 98.8% (SO54) | SO52, SO53, SO54 |
| Clock insertion inside a partition | within the partition's share (Design Plan, Clock insertion and skew: 310 ps for the engine, 340 to 473 ps for the lanes) | mean arrival in the routed views: lane 277.0 ps, engine 237.8 ps at SS | D43, D42 |
| Routed timing at the sign-off period, 1041.6 ps | setup and hold met | engine +42.1 ps and +5.6 ps (SO52, PASS); lane +41.7 ps and +2.9 ps (SO53, PASS); top +41.7 ps and +6.0 ps (SO54, PASS) | SO52, SO53, SO54 |
| B0 routed timing at 1000 ps | setup and hold met, at most 3% of cells changed, port registers within 50 ps | engine +15.6 ps and +5.6 ps, 54 cells (0.21%); lane +20.0 ps and +2.9 ps, 102 cells (0.21%), port registers within 31.9 ps; top +20.4 ps and +6.0 ps, 59 cells (0.24%), port registers within 41.1 ps; all three SIGNOFF PASS | SB34, SB35, SB36 |
| Slew at data pins (320 ps at every corner) and clock pins (60 ps at TT) | no pin over | engine none (worst 237.3 ps), clock pins at most 44.7 ps; lane none (worst 319.9 ps at FF), clock pins at most 47.5 ps; top none (worst 227.9 ps), clock pins at most 36.7 ps | SO52, SO53, SO54 |
| Routing and DRC | no violation | every level: router check clean and the kit's DRC deck passes on its sampled windows; the lane's detailed route ends with no violation after six passes (R65), the engine's after nine (R64), the top's after 21 (R66), and the hold ECOs' rounds with none (H5, H6) | SO52, SO53, SO54, R65, R64, R66, H5, H6 |
| Static IR drop | at most 1.5% | engine 0.66% (VDD) and 0.78% (VSS), lane 0.51% and 0.48%; top 1.39% and 1.17% with every partition loaded (B0: 1.42% and 1.20%) | SO52, SO53, SO54, SB36 |
| Equivalence, RTL comparison, gate-level simulation, LVS trace | pass | every level passes all four | SO52, SO53, SO54 |
| Scan shift through every chain | every chain | engine 4 of 4 in both revisions, 4,943 flops; lane 4 of 4 in both revisions, 6,311 flops; 25 of 25 through the whole block of D44 and of B30, 35,779 flops | `make scan-shift`, D42, B28, D43, B29, D44, B30 |
| DR12: cells on the worst paths of failing endpoints at 1000 ps | at most 3% of the level | no failing endpoint on the engine (D42, B28), the lane (D43, B29) or the top's B0 revision (B30); one on the top's base D44 at 1000 ps, 11 cells against 731 | `make dr12` |
| Nets across the top's strips and channels, placed top | at most 70% of the usable tracks | the first side channel's mouth reads 82.5% and fails, the south channel 69.8% (T56); 82.5% and 70.2% on T54, 74.8% and 68.6% on T51; 182.4% and 121.8% on the old bus plan | `make strip-count`, T56, T54, T51, T36 |
| DR10: top global route, north strip and south channel | zero overflow; M2, M4, M6 use reported | 0 with the clock tree on the routed partitions' views; M4 at most 56.0% in the south strip and 44.1% in the north strip (`make strip-usage`); 7,157 on the old bus plan | G105, G56 |
| Top clock tree and route | balanced with the partitions, routed | trunk as designed, padded on an M6 estimate; routed with no violation (R66); port registers within 41.1 ps of their mean at SS (SO54), against 52.1 ps in the base and 50 ps in B0 | K95, R66, SO54 |
| Clock insertion and skew through both levels | at most 600 ps and 100 ps | 555.0 ps latest and 130.4 ps spread at SS, 369.1 ps and 106.4 ps at FF: insertion met, spread fails; 575.6 ps and 166.8 ps on D39 with D38 and D37 | `make flat-timing` on D44 with D43 and D42, D39 |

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
| `make lane-bench` | one lane driven at its partition ports with a model of the engine, at two, three and four staging banks (`STAGING_BANKS=N` for one count), each case's figure against its bar, with `lane-bench-selftest`; a case listed in `tb/lane/misses` for its bank count passes as a listed miss only if it fails on its rate bar alone, and none is listed now |
| `make system-banks` | the top-level testbench on the whole NIU with its lanes and engine built at two and three staging banks (`STAGING_BANKS=N` for one count), every flit checked and each rate figure held to the bar restated for that count, with `system-banks-selftest` |
| `make sdc-constants` | every partition pin that the top's constraints hold constant must be tied in the RTL, with `sdc-constants-selftest` |
| `make power-sources` | the top's supply feed points where the chip's M8 grid crosses its M7 straps, into `signoff/niu_top.sources.toml` |
| `make b0 LEVEL=L` | a B0 timing ECO round on a copy of the level's finished base database, with fill, extraction, GDS and views in `build/L_b0/` (`make b0-all` for every level, partitions first) |
| `make handoff LEVEL=L REVISION=base` | the hand-off views of a level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, databases) in `build/handoff/` (`REVISION=b0`, `make handoff-all`) |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks, each of which still runs when a level's flow stops (outside CI; from an empty build folder it took 4 hours 13 minutes: the partitions 1 hour 21 minutes side by side, the top 1 hour 29 minutes, and the sign-offs 30 to 50 minutes each) |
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
One `make signoff` of a clean checkout of 934fbfd built every level from
an empty build folder and gives SIGNOFF PASS at every level in the base
revision (SO52, SO53, SO54) and in the B0 revision (SB34, SB35, SB36).
Later commits change the fewer-bank logic, tests and documents only, and
the four-bank netlists that synthesis maps from the committed RTL are
byte-identical to those of that run. Five of its 41 steps fail, each on a
pending row. Through both levels (D44 with D43 and D42) the spread of
clock arrivals reads 130.4 ps at SS and 106.4 ps at FF against 100 ps.
The base meets setup flat at its own period (+10.4 ps at SS), and the B0
revision misses at SS by up to 9.9 ps at the top's AW output gate and core
transmit entry gates, which count from the flat mean arrival (`make
flat-timing` at 95695a8 on that run's databases). No path into a
partition misses flat, since the top's flow repairs those paths with 45 ps
more setup uncertainty. The strip count reads 82.5% at the first side
channel's mouth against 70% (T56), although the top's global route has no
overflow and its detailed route no violation. A lane with two or three
staging banks meets its rates in the lane bench and in the whole NIU,
except where one queue spills and reinjects from memory at once (400 and
600) and, at three banks, where one queue spills into a lane that also
refills (749), both against 500 and 750 (row fewer_banks).
Two throughput limits that the review of the bus plan found stay open,
and no release is made yet. The global router stopped once with GRT-0183
(a 3D maze search that found no path) on the top of an earlier checkout
whose lane outline followed its cell count (`runs/rebuild.rst`). That
failure was not reproduced here, and the flow has no setting that rules
it out.
