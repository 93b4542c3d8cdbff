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

![The whole block routed, filled and streamed to GDS: four lanes and the engine in one row, the top in the strips and channels around them (run D10)](runs/images/niu_top_6_final.png)

The design is not signed off. RTL, testbench and constraints are complete,
and the testbench passes with its mutant and coverage checks. Both
partitions are routed, filled and streamed to GDS, and a timing ECO that
swaps cells between threshold voltages on the routed database, without
moving a wire, meets setup at the sign-off period on both. Both
partitions now give the far registers of their gated clock trees buffers
of their own, size up their slow leaves, repair slew on the global route
and speed slow drivers in the timing ECO (lane K52, R18, X20, D12; engine
K51, R16, X19, D11). On the lane (SO16) routing, LVS, DRC, clock slew and
setup pass, and one scan hop's slew (333 ps) and 0.8 ps of hold at one
port stay open. On the engine (SO15) clock slew, setup and hold pass, and
slew at the 35 loads of one net and 8 violations left by its detailed
route, one of them a short, stay open. The top is routed,
filled and streamed to GDS on a clock tree built by region, one tree for
each channel and strip on a trunk along the south channel (K46, R12,
D10). Its global route still overflows by 7,157 (G56), along the north
strip, and its detailed route ends with 1,311 violations, most where the
strip's wires enter the lanes. At 1000 ps on extracted parasitics it
reads -21.7 ps of setup and +6.9 ps of hold. Its sign-off run (SO14)
meets setup at 1041.6 ps, passes equivalence, the RTL comparison,
gate-level simulation, the bench, mutants, structure and crossings, and
stays open on routing, DRC, LVS shorts (32), hold (-21.4 ps at FF, 18
endpoints), port-register skew (72.6 ps against 52 ps), slew and a
static drop of 2.1% read at the partitions' own nodes. Flat timing
through both levels reads a latest clock arrival of 781.6 ps at SS
against 600 ps. These rows stand in `signoff/pending`. The top's runs
stand on the views of D7 and D8 and on the clock tree and ECO stages as
they were before the partitions' changes above, which also apply to the
top, so the top has not yet been rebuilt from these files.

RTL freeze is declared: the RTL as committed is frozen, with the outline
below (Design Plan, RTL freeze). Later RTL changes need a reason from a
report, a review finding or a failing test. Two have followed, for the
top's global route: the transmit heads meet in a chain of merge stages,
one beside each buffer (G10 and G11), and each popped head is held in a
register beside its buffer, with the heads merged by an OR (T27 to T30),
both with the same protocol at the ports (the second delays an injected flit by one cycle). The partitions' outlines are
fixed; the top's first global route overflows beside the narrow side
channels (G7), so the die may still widen at 2:1 and the partitions' side
pins may move, neither of which changes the RTL.

| Outline at RTL freeze | Size and place (um) |
|---|---|
| Die | 443.880 x 221.940 |
| Lanes | 86.832 x 198.180 each, at x = 9.648, 106.176, 202.656, 299.184, y = 11.904 |
| Engine | 38.448 x 198.180, at x = 395.664, y = 11.904 |
| Channels | side 9.648 to 9.768, north strip 11.856, south channel 11.904 |

## Targets and results

Run names refer to the table in `runs/runs.rst` and to the testbench runs
(`test=NAME`) of the sign-off command's bench check on the RTL as
committed. Figures that rest on the SRAMs' typical-only views, or at the
top on the partitions' abstracts, are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Placed WNS at SS, 1000 ps, 5% OCV, 30 ps uncertainty, ideal clocks | at least -50 ps at every level | lane +0.4 ps, engine +4.5 ps; top +2.3 ps on the routed partitions' views (estimate) | L9, E11, T22 |
| WNS and hold after the clock tree, propagated clocks | at least -50 ps, hold met | lane -12.4 ps and +2.1 ps, engine -35.5 ps and +7.0 ps (estimates) | K22, K23 |
| WNS and hold after repair on the global route | at least -50 ps, hold met | lane -34.0 ps and -12.5 ps, engine -83.3 ps and +2.7 ps (estimates) | R5, G9 |
| Cells, placed, without taps | about 110,000 in all; sign-off holds each level's synthesized logic cells to 1.5 times its cap | lane 42,887, engine 21,635; logic cells at synthesis lane 37,585, engine 18,569, top 13,198 (caps 60,000, 60,000, 30,000) | L9, E11, `signoff run --only size` |
| SRAM macros | 29 | 29 (16 staging banks, 8 ejection queue halves, 1 descriptor, 4 reorder buffer) | L6, E7 |
| Partition utilization at the floorplan | lanes 52%, engine 54% | lane 51.9%, engine 54.0% | L9, E11 |
| Die aspect and channels | 2:1, channels at most 12 um | 443.88 x 221.94 um, side channels 9.648 to 9.768 um, north strip 11.856 um, south channel 11.904 um | T4 |
| SLVT share | at most 22% in the base | lane 0.1%, engine 0.3% after the timing ECO; top 0.3% | D12, D11, D10 |
| Ejection rate, every flit spilling | at least 1000 flits per 1000 cycles | 1000 | `test=workload` |
| Reinjection rate from memory, slowest lane | at least 1000 flits per 1000 cycles | 1000 | `test=workload` |
| Interleaved queues, ejection and reinjection | at least 1000 each | 1000 and 1000 | `test=interleave` |
| Bypass latency, mesh port to core port | at most 5 cycles | 4 | `test=workload` |
| Mutants caught | 85% of all, 70% of control | 86.7% and 80% (top); lane and engine pass | `signoff run --only mutants` |
| Coverage of lines and branches, all benches together | at least 90% each | top 98.9% and 98.3%, lane 99.6% and 99.3%, engine 98.4% and 96.6% | `signoff run --only coverage` |
| Staging banks per lane | the plan's rule selects 2 (every count misses 110,000 cells) | kept at 4, listed open | S1, `make bank-count` |
| Clock insertion inside a partition | about 280 ps of the 570 ps nominal | 320 to 370 ps at SS (estimates) | K6, K7 |
| Routed timing at the sign-off period, 1041.6 ps | setup and hold met | lane +29.3 ps setup and -0.8 ps hold at FF on one port (SO16 on D12), engine +22.3 ps and +0.6 ps (SO15 on D11) | SO16, SO15 |
| Slew at data pins (320 ps at every corner) and clock pins (60 ps at TT) | no pin over | lane 1 data pin at SS (333 ps), no clock pin; engine 36 data pins at SS, 35 at TT and FF (417 ps, one net), no clock pin; top 458 data pins (470.5 ps) and 25 clock pins (121.7 ps) | SO16, SO15, SO14 |
| Routing and DRC | no violation | lane: sign-off router check clean, kit DRC deck passes (SO16); engine: 8 router violations left, 3 shorts and 2 spacing misses on M3, DRC deck passes (SO15); the top fails both on its route's 1,311 violations (SO14) | SO16, SO15, SO14 |
| Static IR drop | at most 1.5% | lane 0.50% (VDD) and 0.48% (VSS), engine 0.47% and 0.49%; top 2.08% and 2.09% at the partitions' own nodes, fails, and at most 0.94% at the top's own cells | SO7, SO8, SO14 |
| Equivalence, RTL comparison, gate-level simulation, LVS trace | pass | pass on the lane; the engine passes all but the LVS trace, which finds 1 short; the top passes all but the LVS trace, which finds 32 shorts | SO16, SO15, SO14 |
| Scan shift through every chain | every chain | 4 of 4 on each partition, 1,190 to 1,578 flops a chain; 25 of 25 through the whole block, 35,877 flops | `make scan-shift`, D12, D11, D10 |
| DR12: cells on the worst paths of failing endpoints at 1000 ps | at most 3% of the level | lane 0 of 1,422 (no failing endpoint), engine 5 of 816 (1); top 220 of 740 (38) | `make dr12`, D12, D11, D10 |
| Top clock tree and route | balanced with the partitions, routed | tree built by region, clocked at -120.3 ps setup and -3.6 ps hold with 907 hold cells (target 700.8 ps, set by the engine's clock pin); routed with 1,311 violations left, -21.7 ps setup and +6.9 ps hold at 1000 ps on extracted parasitics; at 1041.6 ps setup met and hold -21.4 ps at FF, port registers 72.6 ps from their mean against 52 ps | K46, R12, D10, SO14 |
| DR10: top global route, north strip and south channel | zero overflow; M2, M4, M6 use reported | overflow 5,076 for the placement alone, 7,157 after the clock tree; north strip peak M2 45.9%, M4 81.0%, M6 66.5%, south channel 40.3%, 76.2%, 60.8% | G49, G56, `make strip-usage` on G56 |
| Clock insertion and skew through both levels | at most 600 ps and 100 ps | 781.6 ps latest and 183.6 ps spread at SS, 504.9 ps and 154.6 ps at FF, fails; flat setup -149.3 ps at SS, flat hold -23.3 ps at FF at 1000 ps | `make flat-timing` on D10 |

## Running it

The required tools are the installed sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
the Debian package `rumur`.

The test command is `make ci`. It runs, side by side, `signoff run --only
lock,design,bench,mutants,coverage` for every level, the lane through global placement
with the floorplan check and its self-test, and `signoff run --early` on the
lane's placed database and on the engine's and top's synthesized netlists.
`.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make synth LEVEL=L` | synthesis with scan flops (`L` is `niu_lane`, `niu_engine` or `niu_top`) |
| `make floorplan LEVEL=L` | floorplan, macros, pins and power grid |
| `make place LEVEL=L` | global and detailed placement with repair at 1000 ps |
| `make cts LEVEL=L` | clock tree, with the clock gates fed from the root and every branch padded to the latest |
| `make global-route LEVEL=L` | global route |
| `make route LEVEL=L` | repair on the global route and detailed route |
| `make eco LEVEL=L` | timing ECO on the routed database by threshold swaps for slew, setup and hold, which move no wire; `make final` takes its result (`FINAL_FROM=5_route` leaves it out) |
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
| `make strip-usage` | M2, M4 and M6 use in the top's north and south strips after global route, with `strip-usage-selftest` |
| `make power-sources` | the top's supply feed points where the chip's M8 grid crosses its M7 straps, into `signoff/niu_top.sources.toml` |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks (outside CI; the engine's route stage alone took 2.5 hours at four threads in R16) |
| `make ci` | the landing checks above |

Each stage saves its database in `build/LEVEL/` and reruns only when the
content of its inputs changes. Make `build/` a link to a scratch folder if you
want it outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every level, the SRAM, clock gate and synchronizer wrappers, and the macro simulation models |
| `tb/` | the self-checking top-level testbench, its reference model and its router, core, L2 and register port models |
| `model/` | the Murphi models of the message protocol and the spill-decision pipeline |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the Tcl flow library, the per-block setup and floorplan scripts, and the floorplan check |
| `signoff/` | the sign-off configuration and locked limits of every level, and the open items |
| `doc/` | the Design Plan, the Interface Specification, the Integration Notes and the design review |
| `runs/` | the run table, the records of the runs that decided something, and layout pictures |

## Open items

What is not met yet is listed in `signoff/pending`, each with its figure.
The main ones are the top's clock tree and route, the partitions' slew
and clock slew, the bank count, the scan chain length and the clock
insertion inside the partitions.
