===============================
Accentor-NIU Integration Notes
===============================

Accentor-NIU is placed once in each cluster, between the cluster's mesh router
and its four cores, with an AXI4 master port to the L2 and a register port for
software. It is delivered in two revisions on one layout. The base revision
runs ``core_clk`` at 960 MHz (1041.6 ps). The B0 revision runs it at 1.0 GHz
(1000 ps) and is made from the base by timing ECO rounds that keep the
outline, pins, macros, flop count, power grid and clock roots. These notes tell
you what the block needs from the chip and from its neighbours, and where to
find its views. The ports, the protocols and the reset rules are specified in
the Accentor-NIU Interface Specification, and the floorplan, clock and power
plans in the Accentor-NIU Design Plan.

Outline and pins
================

The die is 443.880 x 221.940 um, a 2:1 rectangle with its long sides north
and south (Design Plan, section RTL freeze). Pins on the north and south
edges are on M5 and pins on the east and west edges on M6. Every port has
one pin.

======= ============================================================== =====
Edge    Ports, in order along the edge                                 Pins
======= ============================================================== =====
North   ``core0_*`` at the west end to ``core3_*`` at the east end.    1076
        Each core's receive ports stand over the lane that serves it
        and its transmit ports over the channel east of that lane.
West    ``mesh_ej_*`` at the north end, ``mesh_inj_*`` at the south    267
        end
East    ``axi_*``, each level with the engine pin that it feeds        690
South   ``core_clk`` at the southwest corner, ``reg_*``, ``cfg_clk``   132
        and ``cfg_rst_n`` at the east end, the scan ports and
        ``core_rst_n`` between them
======= ============================================================== =====

The refill bus runs through the lanes as a registered chain from the engine
to lane 0, and the transmit path runs in the south channel, with the mesh
injection ports at the south end of the west edge and the register port at
the east end of the south edge. The B0 revision keeps every pin of the
base. The lanes' own pins are internal to the block and are not part of
these notes.

Clocks
======

============ ============================== ===================================
Clock        Period                         Use
============ ============================== ===================================
core_clk     1041.6 ps in the base          every port except the register
             revision, 1000 ps in B0        port
cfg_clk      10 ns, asynchronous            register port front end
============ ============================== ===================================

The ``core_clk`` pin is a 0.024 x 0.4 um pin on M5 whose centre is 2.0 um
east of the southwest corner, on the south edge, where the cluster clock
spine lands. ``cfg_clk`` enters at the east end of the south edge with the
register port. Inside the block the clock must reach every flop and macro
clock pin within 600 ps, with a skew of at most 100 ps, measured at SS and FF
with the sign-off derates. When you balance the chip's tree, treat the block
as a sink with that insertion delay. Note that this limit is not met yet (see
What is not signed off).

The two clocks have no phase relation, and every crossing inside the block is
synchronized. In scan shift mode both clocks run at 10 ns.

Port timing
===========

The block's constraints assume the external delays below on every port. They
are the same in both revisions and are counted from the mean clock arrival at
the block's registers, with a minimum delay of 0. Each port assumes a driver
of BUFx4_ASAP7_75t_R strength and a load of 5 fF.

================================= =============== ===========================
Ports                             Clock           External delay (ps)
================================= =============== ===========================
``mesh_*``                        core_clk        400
``coreN_*``                       core_clk        450
``axi_*``                         core_clk        500
``core_rst_n``, ``scan_*``        core_clk        400
``reg_*``, ``cfg_rst_n``          cfg_clk         3500
================================= =============== ===========================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, with 5%
early and late derates on cells and nets. The block is signed off at SS
(0.63 V, 100 C) for setup and at SS and FF for hold.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low and independent
of each other. Each passes a two-stage synchronizer in its own domain, and
every flop has a synchronous reset, so both clocks must run while either
reset is low.

=============== ======================================================
Reset           Minimum time low
=============== ======================================================
``core_rst_n``  32 ``core_clk`` cycles and 3 ``cfg_clk`` cycles
``cfg_rst_n``   3 ``cfg_clk`` cycles
=============== ======================================================

The Interface Specification, section Minimum lengths, derives both. At
power-up you assert both resets, start both clocks, hold the resets for
their minimum lengths and release them in any order. Software can start
register accesses once the core domain has been out of reset for 4
``cfg_clk`` cycles. The first credit pulse to the router and the cores
starts no earlier than at the 22nd rising ``core_clk`` edge after
``core_rst_n`` rises.

``core_rst_n`` must also reset the router's port logic toward the NIU, the
cores' port logic and the L2's AXI port, and they must leave reset within 16
``core_clk`` cycles of the NIU. The router grants its first injection credit,
and core n its first receive credit, only after it has seen the NIU's first
pulse on ``mesh_ej_credit`` or ``coreN_tx_credit`` respectively. The register
port requester must be reset by ``cfg_rst_n``. After a scan test the flops
hold arbitrary values, so you must assert both resets before functional use.

Supplies
========

The block has one supply net (``VDD``) and one ground net (``VSS``). Its top
grid runs M7 straps north to south over the whole block, 0.544 um wide, one
``VSS`` and ``VDD`` pair every 8.056 um, joined to the partitions' M6 supply
pins and to the top's own M6 straps. You must land the chip's M8 grid on
these M7 straps over the whole block. The block is analysed with one feed
point at every crossing of an M7 strap with an M8 strap of the same net,
with the M8 straps running east to west every 21.6 um for each net, ``VDD``
at y = 10.8 um and ``VSS`` at y = 21.6 um above the die's south edge. If your
M8 pitch or offsets differ, the drop figures below do not hold and must be
computed again. ``make power-sources`` writes these feed points from the
top's DEF into ``signoff/niu_top.sources.toml``.

The static IR-drop limit of 3% per rail is the block's own, counted from the
M7 feed points, and is shared as 1.5% on the top's grid and 1.5% inside a
partition (9.45 mV each at 0.63 V). The drop above M7 belongs to the chip's
budget. The analysis adds 4 mW for each staging bank macro and 2 mW for each
two-port macro, 90 mW for the block, to the logic's power on the workload
run.

Scan
====

=========== ================ ============= ===================================
Mode        ``scan_mode``    ``scan_en``   Clocks
=========== ================ ============= ===================================
``func``    0                0             functional periods
``shift``   1                1             both clocks at 10 ns
=========== ================ ============= ===================================

``scan_in`` and ``scan_out`` are 25 bits wide. Chains 0 to 15 belong to the
lanes (four per lane, lane 0 first), 16 to 19 to the engine, 20 to 23 to the
top's ``core_clk`` logic and 24 to the top's ``cfg_clk`` logic. A chain holds
flops of one clock domain and at most 1,600 of them. ``scan_en`` also drives
the test enable of every clock gate. ``scan_mode`` drives no logic and exists
so that the constraints can set the mode.

Views
=====

``make handoff REVISION=base LEVEL=L`` and ``make handoff REVISION=b0
LEVEL=L`` collect the views of one level (``niu_top``, ``niu_lane`` or
``niu_engine``) in ``build/handoff/REVISION/LEVEL/``, and ``make
handoff-all`` collects both revisions of every level. The base views are
taken from the level's finished base database as the flow left it. The B0
views are built first if they are missing, by ``make b0 LEVEL=L`` for one
level or ``make b0-all`` for the partitions and then the top. Nothing under
``build/`` is committed.

=============================== ==================================================
File                            Contents
=============================== ==================================================
``LEVEL.gds``                   layout, with the partitions' layouts merged into
                                the top's
``LEVEL.lef``                   abstract for routing over and around the level
``LEVEL_SS.lib``,               timing model at each corner, each written in a
``LEVEL_TT.lib``,               session with that corner alone, from the
``LEVEL_FF.lib``                functional constraints without driving cells
``LEVEL.v``                     final netlist
``LEVEL_SS.spef``,              extracted parasitics; the kit has one set of
``LEVEL_TT.spef``,              extraction rules, so the three files hold the
``LEVEL_FF.spef``               same extraction
``LEVEL.func.sdc``,             constraints of each mode as the timer read them on
``LEVEL.shift.sdc``             the finished level, with the budgets resolved
``LEVEL.odb``                   OpenROAD database of the finished level
=============================== ==================================================

The timing models leave the clock port's driving cell out of their arcs, so
you must time the drivers into the pins yourself. For a flat run, link the
top's netlist with the partitions' netlists and read each level's SPEF with
its instance path (four lanes, one engine).

The B0 revision
===============

Each B0 round (``eco/round1.tcl``) starts from the previous round, the first
from a copy of the level's finished base database, which is never changed. A
round speeds the failing setup paths to 20 ps of margin at SS, against the
level's implementation constraints at 1000 ps, by threshold swaps of the
same footprint, and gives a swap back where it takes a path's hold at FF
below zero. The clock tree is left as the base built it. No cell moves
and no wire is routed again. The round then fills the rows, extracts the
parasitics and writes the GDS and views. It fails when the cells changed
since the base exceed 3% of the base's cells, or when SLVT exceeds 25% of
the cells. The partitions go first, and the top's round reads their B0
views.

.. table:: B0 rounds at 1000 ps on the round's own extraction

   ============================== ============== ============== ==============
   Figure                         Engine (B22)   Lane (B23)     Top (B24)
   ============================== ============== ============== ==============
   Setup WNS at SS, base (ps)     +0.4           +0.7           +1.6
   Setup WNS at SS, round (ps)    +15.4          +20.0          +21.6
   Hold WNS at FF (ps)            +5.6           +0.5           +5.5
   Threshold swaps                54             92             16
   Share of the base's cells      0.21%          0.19%          0.07%
   ============================== ============== ============== ==============

An earlier round that also sized and buffered routed its changed nets and
664 neighbours again, and lost 33.1 ps of setup and 30.1 ps of hold at
1000 ps on the lane (run B1).

What is not signed off
======================

Every level was built from the delivered RTL by one ``make signoff`` of a
clean checkout, and every level is signed off in the base revision (runs
SO52, SO53 and SO54) and in the B0 revision (SB34, SB35 and SB36). The
project's own checks through both levels leave these items open, and they
bear on integration:

* Clock insertion through both levels reads at most 555.0 ps at SS and
  369.1 ps at FF, within 600 ps, but the spread reads 130.4 ps at SS and
  106.4 ps at FF against 100 ps, between the top's core transmit entries
  and held heads, which lead as input port registers for their hold, and
  the lanes' decision registers (flat timing of run D44 with D43 and D42).
  The block is therefore not yet a sink with the skew stated above.
* Timed flat at 1000 ps, the B0 revision's AW output gate and core
  transmit entry clock gates miss setup at SS by up to 9.9 ps, where the
  input budgets count from the flat mean arrival. No path into a partition
  misses. The base layout, timed flat at its own 1041.6 ps, meets setup
  with 10.4 ps to spare at SS (flat timing of B30 with B29 and B28, and of
  D44 with D43 and D42).
* A lane built with two staging banks refills at 500 flits per 1,000 cycles
  at most, and drains at 750 while it refills nothing. A lane built with
  three refills at 750 and drains at 800 while it refills nothing. In the
  whole NIU both meet their bars of 500 and 750, also for lane 0 with an L2
  that answers after 8 and 11 cycles, except where one queue spills and
  reinjects from memory at once (400 and 600), and at three banks where
  one queue spills into a lane that also refills (749). Software that
  builds the NIU with fewer banks should expect those rates (Accentor-NIU
  Design Plan, Staging and rates). The delivered lane has four.
* No release is made yet, because of the items above.

Every timing figure that rests on the SRAMs' typical-only views is an
estimate.

What the block expects
======================

From the mesh router:

* It sends on the ejection port at most one flit per cycle and only with a
  credit from ``mesh_ej_credit``, starting from zero credits after reset.
* It delivers the flits of one message back to back in their queue.
* It grants its injection buffer depth, at most 31, on ``mesh_inj_credit``
  only after it has seen the NIU's first pulse on ``mesh_ej_credit``, and one
  credit per freed entry afterwards.

From each core:

* It sends on its transmit port only with a credit from ``coreN_tx_credit``,
  and marks the last flit of each message.
* It grants at most 127 receive credits per queue, one pulse per cycle on
  ``coreN_rx_credit``, only after it has seen the NIU's first pulse on
  ``coreN_tx_credit``, and takes every flit that the NIU sends under them.

From the L2:

* It serves 256-bit AXI4 INCR bursts of two beats, with up to 64 reads
  outstanding, returned in any order across IDs.
* A write is visible to later reads once its write response has been sent.
* It ties the AXI4 fields that the NIU does not drive (lock, cache,
  protection, QoS, region and user) to the values of a normal data access.
* The block's rates hold for an L2 that returns the first beat of a read
  within 5 cycles of its AR handshake. A lane's reinjection from memory keeps
  one flit per cycle while that latency is at most 8 cycles, because the
  refill round trip from a request to the pick of the block's first flit
  must stay within 43 cycles and the NIU's own part is 35 cycles for lane 0
  (Accentor-NIU Design Plan, section Staging and rates).

From software:

* It configures every ring that can receive spills, sizes it for its queue's
  largest backlog and keeps rings apart from each other and from other data.
* It reads STATUS after errors and RING_STATUS for the state of a ring.
