Sign-off runs
=============

Full ``signoff run`` on the routed partitions, every check, both modes and
all corners. The top has no routed database yet, so it has no such run.
The command's own lines follow; only the build folder's path is shortened
to ``build/``. Every miss stands in ``signoff/pending`` under its
``NAME:CHECK`` key.

========= ============ ============== ==================================================
Run       Level        Database       Verdict
========= ============ ============== ==================================================
SO1       niu_engine   D1             FAIL: structure, ir, slack, clocks, electrical,
                                      record (no recorded figures yet)
SO2       niu_lane     D2             FAIL: routing, ir, slack, clocks, electrical, record
SO3       niu_engine   D1             FAIL: ir, slack, clocks, electrical (run with
                                      ``--record``, which wrote ``runs/signoff.csv``)
SO4       niu_lane     D2             FAIL: routing, ir, slack, clocks, electrical (run
                                      with ``--record``)
SO5       niu_lane     D3             FAIL: routing, ir (both only on pending rows that
                                      nothing fails under any more); open: slack,
                                      clocks, electrical (``--record``)
SO6       niu_engine   D4             FAIL: ir (only on its pending row, which nothing
                                      fails under any more); open: slack, clocks,
                                      electrical (``--record``)
========= ============ ============== ==================================================

SO1 failed ``structure`` on 70 constant outputs (the AXI burst fields, the
strobes and the low address bits that the Interface Specification fixes)
and 7 unread drain inputs; these are listed under ``[[allow]]`` in the
engine's configuration with their reasons, and SO3 passes the check.
SO2 and SO4 differ only in the record check. The verdict is FAIL rather
than OPEN because the ``NAME:CHECK`` rows were added to
``signoff/pending`` after these runs.

Both partitions pass equivalence with their synthesized netlists, the
RTL comparison, gate-level simulation, DRC on the sampled windows, the
trace of pins to nets, crossings, constraints and exceptions. What fails
is the last 36 to 38 ps of setup at the sign-off period, 15 ps of hold on
two engine inputs, slew on 33 to 77 data pins and 6 to 28 clock pins, and
static drop of 1.6 to 1.9% at a memory against 1.5%. The timing ECO that
was to fix the first three did not finish (``routing.rst``, X1 and X2).

SO3, engine
-----------

::

   signoff 1.6d: niu_engine (block, asap7); logs in build/signoff/niu_engine
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 44 s
           note: the design has 18569 of the 40000 cells planned
   PASS  structure    7 of 7 items passed, 50 s
           note: constant outputs that are listed: 70
           note: unread inputs that are listed: 7
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    2 of 2 items passed, 171 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  lvs          7 of 7 items passed, 213 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed, 519 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       11 of 11 items passed, 519 s
           note: fakeram_256x128 is not placed at this level, so its views were not compared
   PASS  equiv        6 of 6 items passed, 579 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  electrical   7 of 13 items passed, 604 s
           fail slew/func/SS: 77 pins over; worst u_refill.hold_data[8]_reg/SI 0.447 ns (at most 0.32), _21371_/B2 0.412 ns (at most 0.32)
           fail slew/func/TT: 46 pins over; worst _21371_/B2 0.3614 ns (at most 0.32), _21369_/B2 0.3606 ns (at most 0.32)
           fail slew/func/FF: 37 pins over; worst _21371_/B2 0.3559 ns (at most 0.32), _21369_/B2 0.355 ns (at most 0.32)
           fail slew/shift/SS: 77 pins over; worst u_refill.hold_data[8]_reg/SI 0.447 ns (at most 0.32), _21371_/B2 0.412 ns (at most 0.32)
           fail slew/shift/TT: 46 pins over; worst _21371_/B2 0.3614 ns (at most 0.32), _21369_/B2 0.3606 ns (at most 0.32)
           fail slew/shift/FF: 37 pins over; worst _21371_/B2 0.3559 ns (at most 0.32), _21369_/B2 0.355 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 606 s
   PASS  corners      11 of 11 items passed, 606 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  slack        28 of 36 items passed, 607 s
           fail setup/func/SS: -0.035739 ns (at least 0), axi_arready to u_refill.u_ar_queue.g_head_gated.u_head_gate.u_cell/ENA; 5 of 9964 endpoints miss, by 0.09925 ns in all
           fail output_setup/func/SS: -0.008843 ns (at least 0), axi_wdata[19]_reg/QN to axi_wdata[19]; 1 of 640 endpoints miss, by 0.008843 ns in all
           fail hold/func/SS: -0.014895 ns (at least 0), axi_rdata[187] to u_refill.r_data[187]_reg/D; 2 of 9964 endpoints miss, by 0.02448 ns in all
           fail hold/func/TT: -0.009803 ns (at least 0), axi_rdata[187] to u_refill.r_data[187]_reg/D; 2 of 9964 endpoints miss, by 0.01596 ns in all
           fail hold/func/FF: -0.012637 ns (at least 0), axi_rdata[187] to u_refill.r_data[187]_reg/D; 2 of 9964 endpoints miss, by 0.02059 ns in all
           fail hold/shift/SS: -0.014895 ns (at least 0), axi_rdata[187] to u_refill.r_data[187]_reg/D; 2 of 9964 endpoints miss, by 0.02448 ns in all
           fail hold/shift/TT: -0.009803 ns (at least 0), axi_rdata[187] to u_refill.r_data[187]_reg/D; 2 of 9964 endpoints miss, by 0.01596 ns in all
           fail hold/shift/FF: -0.012637 ns (at least 0), axi_rdata[187] to u_refill.r_data[187]_reg/D; 2 of 9964 endpoints miss, by 0.02059 ns in all
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/niu_engine/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  rtl          6 of 6 items passed, 920 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  power        3 of 3 items passed, 933 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        15 of 15 items passed, 1099 s
           note: tested through a level above, as niu_tb.dut.u_engine
   FAIL  ir           0 of 2 items passed, 1259 s
           fail drop/VDD: 1.7949 % (at most 1.5), 11.3 mV at u_descriptor.u_descriptors.u_macro (33.188, 15.024)
           fail drop/VSS: 1.6305 % (at most 1.5), 10.3 mV at u_descriptor.u_descriptors.u_macro (33.188, 15.024)
           note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6
   PASS  coverage     3 of 3 items passed, 1287 s
   PASS  exceptions   3 of 3 items passed, 1496 s
   FAIL  clocks       8 of 10 items passed, 1496 s
           fail slew/func/TT: 106.2 ps (at most 60), push_ring[0]_reg/CLK; 6 of 4769 pins over
           fail slew/shift/TT: 106.2 ps (at most 60), push_ring[0]_reg/CLK; 6 of 4769 pins over
   PASS  constrained  19 of 19 items passed, 1497 s
   PASS  sdc          20 of 20 items passed, 1499 s
   PASS  gatesim      24 of 24 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 1980 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
           note: 18924 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2083 s
           note: survivor 0 (all): rtl/engine/niu_engine_drain.v:213: '~&tag_busy' stuck at 1, in the logic of u_drain.go_ready
           note: survivor 6 (all): rtl/engine/niu_engine.v:96: done_first stuck at 1
           note: survivor 13 (all): rtl/engine/niu_engine_refill.v:215: u_buffer.r_write stuck at 0 in 'r_write & (r_write_entry == lane_entry[candidate])', in the logic of u_refill.lane_ready
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_eject_flits_per_kcycle=1000 bench_reinject_flits_per_kcycle=1000 bench_bypass_latency_cycles=4 bench_interleave_eject_flits_per_kcycle=1000 bench_interleave_reinject_flits_per_kcycle=1000 synth_cells=20021 die_area_um2=7619.6 core_area_um2=7113.2 cell_area_um2=3691.3 wire_length_um=2.1433e+05 power_mw=42.69 period_ns=1.0416 setup_slack_ns=-0.035739 hold_slack_ns=-0.014895 timed_endpoints=21208 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL niu_engine (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


SO4, lane
---------

::

   signoff 1.6d: niu_lane (block, asap7); logs in build/signoff/niu_lane
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    2 of 2 items passed, 107 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 139 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  lvs          7 of 7 items passed, 285 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 1188 s
           note: fakeregfile_128x64 is not placed at this level, so its views were not compared
   PASS  parasitics   3 of 3 items passed, 1375 s
   FAIL  electrical   7 of 13 items passed, 1375 s
           fail slew/func/SS: 33 pins over; worst _48442_/A1 0.573 ns (at most 0.32), place6742/A 0.5136 ns (at most 0.32)
           fail slew/func/TT: 6 pins over; worst _48442_/A1 0.4104 ns (at most 0.32), _48488_/A1 0.3532 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst _48442_/A1 0.3341 ns (at most 0.32)
           fail slew/shift/SS: 33 pins over; worst _48442_/A1 0.573 ns (at most 0.32), place6742/A 0.5136 ns (at most 0.32)
           fail slew/shift/TT: 6 pins over; worst _48442_/A1 0.4104 ns (at most 0.32), _48488_/A1 0.3532 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst _48442_/A1 0.3341 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 1376 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  slack        35 of 36 items passed, 1376 s
           fail setup/func/SS: -0.03826 ns (at least 0), u_drain.schedule_buffer[5]_reg/QN to drain_out_beat_data[245]_reg/D; 1 of 13354 endpoints miss, by 0.03826 ns in all
           note: paths that touch fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/niu_lane/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  bench        15 of 15 items passed, 1524 s
           note: tested through a level above, as niu_tb.dut.u_lane0, niu_tb.dut.u_lane1, niu_tb.dut.u_lane2, niu_tb.dut.u_lane3
   PASS  coverage     3 of 3 items passed, 1555 s
           note: 15 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        3 of 3 items passed, 1630 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_64x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           1 of 2 items passed, 1836 s
           fail drop/VSS: 1.909 % (at most 1.5), 12 mV at u_eject_queue.u_lower.u_macro (43.438, 151.008)
           note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6
   FAIL  routing      5 of 6 items passed, 1951 s
           fail rules/Metal_Spacing/M3: 1 in build/signoff/niu_lane/routing/violations.txt: VSS and _33913_ at 23.032 189.000 um
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 2602 s
   FAIL  clocks       8 of 10 items passed, 2602 s
           fail slew/func/TT: 82.7 ps (at most 60), u_staging.sw_data[0][61]_reg/CLK; 28 of 6311 pins over
           fail slew/shift/TT: 82.7 ps (at most 60), u_staging.sw_data[0][61]_reg/CLK; 28 of 6311 pins over
   PASS  constrained  19 of 19 items passed, 2602 s
   PASS  sdc          20 of 20 items passed, 2605 s
   PASS  drc          3 of 3 items passed, 2842 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_64x64
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
           note: 18878 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2884 s
   PASS  rtl          6 of 6 items passed, 3095 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  mutants      2 of 2 items passed, 3176 s
           note: survivor 9 (all): rtl/lane/niu_lane_control.v:341: u_staging.sw_entries[3].slot[3] stuck at 0 in '{1'b0, slot} - {1'b0, nominee_block}', in the logic of u_control.nominee_check_entry[3].distance_full (Yosys's $sub, pin A, bit 3 of 5)
           note: survivor 11 (all): rtl/lane/niu_lane_control.v:704: 'head_reserved <= 6'd44' stuck at 0, in the logic of u_control.queue_state[14].lend_open
           note: survivor 18 (all): rtl/lane/niu_lane_staging.v:287: u_staging.sw_entries[2].slot[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 5)
           note: survivor 91 (control): rtl/lane/niu_lane_control.v:723: '!ev_direct_done[q]' stuck at 0 in 'ev_direct[q] && !ev_direct_done[q]', in the logic of u_control.queue_state[6].direct_new
           note: survivor 99 (control): rtl/lane/niu_lane_eject_queue.v:28: '(count == 7'd1) && read_block' stuck at 0, in the logic of u_eject_queue.backlog
           note: survivor 101 (control): rtl/lane/niu_lane.v:513: error stuck at 0
           note: survivor 108 (control): rtl/lane/niu_lane_control.v:720: u_control.queue_state[1].credit[2] inverted in 'credit - 7'd1', in the logic of u_control.queue_state[1].credit_taken (Yosys's $sub, pin A, bit 2 of 7)
           note: survivor 109 (control): rtl/lane/niu_lane_control.v:720: u_control.queue_state[10].credit[3] stuck at 0 in 'credit - 7'd1', in the logic of u_control.queue_state[10].credit_taken (Yosys's $sub, pin A, bit 3 of 7)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_eject_flits_per_kcycle=1000 bench_reinject_flits_per_kcycle=1000 bench_bypass_latency_cycles=4 bench_interleave_eject_flits_per_kcycle=1000 bench_interleave_reinject_flits_per_kcycle=1000 synth_cells=39845 die_area_um2=17208 core_area_um2=16597 cell_area_um2=6185.7 wire_length_um=3.9407e+05 power_mw=50.142 period_ns=1.0416 setup_slack_ns=-0.03826 hold_slack_ns=0.001802 timed_endpoints=27532 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL niu_lane (not signed off): 22 passed; failed: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


SO1, engine, before the allowances
----------------------------------

Only the lines that differ from SO3 in kind:

::

   FAIL  structure    4 of 6 items passed, 46 s
           fail constant_output: 70 constant outputs not listed under [[allow]] what = "constant_output": axi_araddr[0], axi_araddr[1], axi_araddr[2], axi_araddr[3], axi_araddr[4] and 65 more
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": drain_in_beat_last, drain_in_beat_ring[0], drain_in_beat_ring[1], drain_in_beat_ring[2], drain_in_beat_ring[3] and 2 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for niu_engine: run once with --record, and commit it

Own checks on the routed partitions
-----------------------------------

``make dr12`` (STA of each routed database at SS with the 1000 ps
constraints): the lane has 208 failing endpoints whose worst paths touch
1,089 distinct cells against 3% of its instances (1,424), the engine 120
endpoints and 755 cells against 819; both pass. ``make scan-shift`` on each
routed database: all four chains of the lane (1,577 to 1,578 flops) and of
the engine (1,190 to 1,193) shift the pattern through with no wrong or
unknown bit (``reports/niu_lane_dr12.txt`` and the others beside it).

SO5, lane, rebuilt with memory straps
-------------------------------------

SO5 runs on D3, the lane rebuilt with M5 straps every 1.08 um over its
memories (``routing.rst``). The static drop fell from 1.91% to 0.50% and
the router check found no violation, so ``routing`` and ``ir`` fail only
because their pending rows had nothing left to hold; those rows are
removed. Setup misses by 29.6 ps on 4 endpoints, hold by 6.4 ps at FF on
14 scan shift paths, 72 pins exceed the slew limit at SS and 11 clock pins
the clock slew limit at TT; each stands in ``signoff/pending``.

::

   signoff 1.6d: niu_lane (block, asap7); logs in build/signoff/niu_lane
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 80 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 185 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 195 s
   OPEN  electrical   7 of 13 items passed, 197 s
           fail slew/func/SS: 72 pins over; worst _48436_/A1 0.5904 ns (at most 0.32), place6743/A 0.5316 ns (at most 0.32) [open: 33 pins over the 320 ps slew limit at SS, worst 573 ps, 6 at TT and 1 at FF, run SO4; left for the timing ECO's slew repair]
           fail slew/func/TT: 4 pins over; worst _48436_/A1 0.4216 ns (at most 0.32), _48523_/A1 0.3434 ns (at most 0.32) [open: 33 pins over the 320 ps slew limit at SS, worst 573 ps, 6 at TT and 1 at FF, run SO4; left for the timing ECO's slew repair]
           fail slew/func/FF: 1 pins over; worst _48436_/A1 0.3429 ns (at most 0.32) [open: 33 pins over the 320 ps slew limit at SS, worst 573 ps, 6 at TT and 1 at FF, run SO4; left for the timing ECO's slew repair]
           fail slew/shift/SS: 72 pins over; worst _48436_/A1 0.5904 ns (at most 0.32), place6743/A 0.5316 ns (at most 0.32) [open: 33 pins over the 320 ps slew limit at SS, worst 573 ps, 6 at TT and 1 at FF, run SO4; left for the timing ECO's slew repair]
           fail slew/shift/TT: 4 pins over; worst _48436_/A1 0.4216 ns (at most 0.32), _48523_/A1 0.3434 ns (at most 0.32) [open: 33 pins over the 320 ps slew limit at SS, worst 573 ps, 6 at TT and 1 at FF, run SO4; left for the timing ECO's slew repair]
           fail slew/shift/FF: 1 pins over; worst _48436_/A1 0.3429 ns (at most 0.32) [open: 33 pins over the 320 ps slew limit at SS, worst 573 ps, 6 at TT and 1 at FF, run SO4; left for the timing ECO's slew repair]
           note: neither Liberty nor the SDC limits fanout
   OPEN  slack        33 of 36 items passed, 208 s
           fail setup/func/SS: -0.029573 ns (at least 0), u_drain.capture_bank[0]_reg/QN to drain_out_beat_data[254]_reg/D; 4 of 13354 endpoints miss, by 0.0436 ns in all [open: setup -38.3 ps at SS against 1041.6 ps on one endpoint, u_drain.schedule_buffer[5]_reg to drain_out_beat_data[245]_reg (row drain_select_fanout), run SO4; hold met]
           fail hold/func/FF: -0.006364 ns (at least 0), u_ingress.entries[2].data[87]_reg/QN to u_ingress.entries[1].data[69]_reg/SI; 14 of 13354 endpoints miss, by 0.02256 ns in all [open: setup -38.3 ps at SS against 1041.6 ps on one endpoint, u_drain.schedule_buffer[5]_reg to drain_out_beat_data[245]_reg (row drain_select_fanout), run SO4; hold met]
           fail hold/shift/FF: -0.006364 ns (at least 0), u_ingress.entries[2].data[87]_reg/QN to u_ingress.entries[1].data[69]_reg/SI; 14 of 13354 endpoints miss, by 0.02256 ns in all [open: setup -38.3 ps at SS against 1041.6 ps on one endpoint, u_drain.schedule_buffer[5]_reg to drain_out_beat_data[245]_reg (row drain_select_fanout), run SO4; hold met]
           note: paths that touch fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/niu_lane/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 210 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 364 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 431 s
           note: 15 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        15 of 15 items passed, 629 s
           note: tested through a level above, as niu_tb.dut.u_lane0, niu_tb.dut.u_lane1, niu_tb.dut.u_lane2, niu_tb.dut.u_lane3
   PASS  macros       11 of 11 items passed, 717 s
           note: fakeregfile_128x64 is not placed at this level, so its views were not compared
   PASS  power        3 of 3 items passed, 1082 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_64x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  routing      6 of 7 items passed, 1212 s
           fail pending/*: nothing fails under the pending row niu_lane:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  ir           2 of 3 items passed, 1242 s
           fail pending/*: nothing fails under the pending row niu_lane:ir: remove the row
           note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6
   PASS  drc          3 of 3 items passed, 1486 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_64x64
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
           note: 19865 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1489 s
   PASS  mutants      2 of 2 items passed, 1698 s
           note: survivor 9 (all): rtl/lane/niu_lane_control.v:341: u_staging.sw_entries[3].slot[3] stuck at 0 in '{1'b0, slot} - {1'b0, nominee_block}', in the logic of u_control.nominee_check_entry[3].distance_full (Yosys's $sub, pin A, bit 3 of 5)
           note: survivor 11 (all): rtl/lane/niu_lane_control.v:704: 'head_reserved <= 6'd44' stuck at 0, in the logic of u_control.queue_state[14].lend_open
           note: survivor 18 (all): rtl/lane/niu_lane_staging.v:287: u_staging.sw_entries[2].slot[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 5)
           note: survivor 91 (control): rtl/lane/niu_lane_control.v:723: '!ev_direct_done[q]' stuck at 0 in 'ev_direct[q] && !ev_direct_done[q]', in the logic of u_control.queue_state[6].direct_new
           note: survivor 99 (control): rtl/lane/niu_lane_eject_queue.v:28: '(count == 7'd1) && read_block' stuck at 0, in the logic of u_eject_queue.backlog
           note: survivor 101 (control): rtl/lane/niu_lane.v:513: error stuck at 0
           note: survivor 108 (control): rtl/lane/niu_lane_control.v:720: u_control.queue_state[1].credit[2] inverted in 'credit - 7'd1', in the logic of u_control.queue_state[1].credit_taken (Yosys's $sub, pin A, bit 2 of 7)
           note: survivor 109 (control): rtl/lane/niu_lane_control.v:720: u_control.queue_state[10].credit[3] stuck at 0 in 'credit - 7'd1', in the logic of u_control.queue_state[10].credit_taken (Yosys's $sub, pin A, bit 3 of 7)
   PASS  exceptions   3 of 3 items passed, 1821 s
   OPEN  clocks       8 of 10 items passed, 1822 s
           fail slew/func/TT: 67.866 ps (at most 60), u_staging.sw_data[1][62]_reg/CLK; 11 of 6311 pins over [open: clock slew at TT 82.7 ps against 60 ps at u_staging.sw_data[0][61]_reg/CLK, 28 of 6,311 clock pins over, run SO4]
           fail slew/shift/TT: 67.866 ps (at most 60), u_staging.sw_data[1][62]_reg/CLK; 11 of 6311 pins over [open: clock slew at TT 82.7 ps against 60 ps at u_staging.sw_data[0][61]_reg/CLK, 28 of 6,311 clock pins over, run SO4]
   PASS  constrained  19 of 19 items passed, 1822 s
   PASS  sdc          20 of 20 items passed, 1824 s
   PASS  rtl          6 of 6 items passed, 2001 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_eject_flits_per_kcycle=1000 bench_reinject_flits_per_kcycle=1000 bench_bypass_latency_cycles=4 bench_interleave_eject_flits_per_kcycle=1000 bench_interleave_reinject_flits_per_kcycle=1000 synth_cells=39845 die_area_um2=17208 core_area_um2=16597 cell_area_um2=6237.9 wire_length_um=4.0112e+05 power_mw=50.206 period_ns=1.0416 setup_slack_ns=-0.029573 hold_slack_ns=-0.006364 timed_endpoints=27532 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL niu_lane (not signed off): 22 passed; failed: routing, ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

SO6, engine, rebuilt with memory straps
---------------------------------------

SO6 runs on D4, the engine rebuilt with the memory straps. The static drop
fell from 1.79% to 0.47% on VDD and 0.49% on VSS, hold is met at every
corner, and 20 pins exceed the slew limit against 77. Setup is worse than
on D1: 67.3 ps short on 28 endpoints, the worst from ``axi_rdata[224]``
through a hold buffer into the reorder buffer's input register, and the
AXI write data outputs miss by 51.9 ps. Each stands in ``signoff/pending``.

::

   signoff 1.6d: niu_engine (block, asap7); logs in build/signoff/niu_engine
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  size         2 of 2 items passed, 36 s
           note: the design has 18569 of the 40000 cells planned
   PASS  structure    7 of 7 items passed, 45 s
           note: constant outputs that are listed: 70
           note: unread inputs that are listed: 7
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 161 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  lvs          7 of 7 items passed, 217 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 251 s
           note: fakeram_256x128 is not placed at this level, so its views were not compared
   PASS  crossings    2 of 2 items passed, 267 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  routing      6 of 6 items passed, 426 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   OPEN  electrical   11 of 13 items passed, 511 s
           fail slew/func/SS: 20 pins over; worst u_refill.deliver_pointer[3][2]_reg/SI 0.443 ns (at most 0.32), _22256_/A1 0.4082 ns (at most 0.32) [open: 77 pins over the 320 ps slew limit at SS, worst 447 ps at u_refill.hold_data[8]_reg/SI, 46 at TT and 37 at FF, run SO3; left for the timing ECO's slew repair]
           fail slew/shift/SS: 20 pins over; worst u_refill.deliver_pointer[3][2]_reg/SI 0.443 ns (at most 0.32), _22256_/A1 0.4082 ns (at most 0.32) [open: 77 pins over the 320 ps slew limit at SS, worst 447 ps at u_refill.hold_data[8]_reg/SI, 46 at TT and 37 at FF, run SO3; left for the timing ECO's slew repair]
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 512 s
   PASS  corners      11 of 11 items passed, 513 s
           note: one set of RC rules serves the slow and the fast corner
   OPEN  slack        34 of 36 items passed, 514 s
           fail setup/func/SS: -0.06733 ns (at least 0), axi_rdata[224] to u_refill.r_data[224]_reg/D; 28 of 9964 endpoints miss, by 0.6091 ns in all [open: setup -35.7 ps at SS against 1041.6 ps (5 of 9,964 endpoints, axi_arready into the read queue's head clock-gate enable), output setup -8.8 ps (axi_wdata[19]), hold -14.9 ps at SS and -12.6 ps at FF (2 endpoints, axi_rdata[187] into its capture register), run SO3; left for the timing ECO]
           fail output_setup/func/SS: -0.051928 ns (at least 0), axi_wdata[10]_reg/QN to axi_wdata[10]; 7 of 640 endpoints miss, by 0.2042 ns in all [open: setup -35.7 ps at SS against 1041.6 ps (5 of 9,964 endpoints, axi_arready into the read queue's head clock-gate enable), output setup -8.8 ps (axi_wdata[19]), hold -14.9 ps at SS and -12.6 ps at FF (2 endpoints, axi_rdata[187] into its capture register), run SO3; left for the timing ECO]
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/niu_engine/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  bench        15 of 15 items passed, 872 s
           note: tested through a level above, as niu_tb.dut.u_engine
   PASS  power        3 of 3 items passed, 912 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           2 of 3 items passed, 1023 s
           fail pending/*: nothing fails under the pending row niu_engine:ir: remove the row
           note: static, with ideal supplies: VDD over its 38 pin shapes on M6; VSS over its 37 pin shapes on M6
   PASS  exceptions   3 of 3 items passed, 1050 s
   OPEN  clocks       8 of 10 items passed, 1051 s
           fail slew/func/TT: 82.223 ps (at most 60), push_ring[0]_reg/CLK; 1 of 4769 pins over [open: clock slew at TT 106.2 ps against 60 ps at push_ring[0]_reg/CLK, 6 of 4,769 clock pins over, run SO3]
           fail slew/shift/TT: 82.223 ps (at most 60), push_ring[0]_reg/CLK; 1 of 4769 pins over [open: clock slew at TT 106.2 ps against 60 ps at push_ring[0]_reg/CLK, 6 of 4,769 clock pins over, run SO3]
   PASS  constrained  19 of 19 items passed, 1051 s
   PASS  sdc          20 of 20 items passed, 1054 s
   PASS  coverage     3 of 3 items passed, 1060 s
   PASS  rtl          6 of 6 items passed, 1286 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  drc          3 of 3 items passed, 1443 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 36 of the die's 80 windows; --seed draws others
           note: 20075 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1530 s
           note: survivor 0 (all): rtl/engine/niu_engine_drain.v:213: '~&tag_busy' stuck at 1, in the logic of u_drain.go_ready
           note: survivor 6 (all): rtl/engine/niu_engine.v:96: done_first stuck at 1
           note: survivor 13 (all): rtl/engine/niu_engine_refill.v:215: u_buffer.r_write stuck at 0 in 'r_write & (r_write_entry == lane_entry[candidate])', in the logic of u_refill.lane_ready
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_eject_flits_per_kcycle=1000 bench_reinject_flits_per_kcycle=1000 bench_bypass_latency_cycles=4 bench_interleave_eject_flits_per_kcycle=1000 bench_interleave_reinject_flits_per_kcycle=1000 synth_cells=20021 die_area_um2=7619.6 core_area_um2=7113.2 cell_area_um2=3722.9 wire_length_um=2.2169e+05 power_mw=42.746 period_ns=1.0416 setup_slack_ns=-0.06733 hold_slack_ns=0.002813 timed_endpoints=21208 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL niu_engine (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
