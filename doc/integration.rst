===============================
Accentor-NIU Integration Notes
===============================

Accentor-NIU is placed once in each cluster, between the cluster's mesh router
and its four cores, with an AXI4 master port to the L2 and a register port for
software. These notes tell you what the block needs from the chip and from its
neighbours. The ports, the protocols and the reset rules are specified in the
Accentor-NIU Interface Specification, and the floorplan, clock and power plans
in the Accentor-NIU Design Plan.

Clocks
======

============ ============================ =====================================
Clock        Period                       Use
============ ============================ =====================================
core_clk     1041.6 ps in the base        every port except the register
             revision, 1000 ps in B0      port
cfg_clk      10 ns, asynchronous          register port front end
============ ============================ =====================================

The ``core_clk`` pin sits at the southwest corner of the block, where the
cluster clock spine lands. Inside the block the clock reaches every flop and
macro clock pin within 600 ps, with a skew of at most 100 ps, measured at SS
and FF with the sign-off derates. When you balance the chip's tree, treat the
block as a sink with that insertion delay. The port budgets are counted from
the mean arrival at the block's registers.

The two clocks have no phase relation, and every crossing inside the block is
synchronized. In scan shift mode both clocks run at 10 ns.

Resets and their order
======================

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low and independent
of each other. Their minimum lengths are given in the Interface
Specification, section Resets. The block uses synchronous reset throughout,
so both clocks must run while either reset is low.

At power-up you assert both resets, start both clocks, hold the resets for
their minimum lengths and release them in any order. Software can start
register accesses once the core domain has been out of reset for 4
``cfg_clk`` cycles. The block grants its first credits to the router and the
cores no earlier than 22 ``core_clk`` cycles after ``core_rst_n`` rises.

``core_rst_n`` must also reset the router's port logic toward the NIU, the
cores' port logic and the L2's AXI port, and they must leave reset within 16
``core_clk`` cycles of the NIU. The register port requester must be reset by
``cfg_rst_n``. After a scan test, the flops hold arbitrary values, so you
must assert both resets before functional use.

Straps
======

The block has no strap inputs. Each lane learns its number from a strap that
is tied inside ``niu_top``.

Scan ports and modes
====================

=========== ================ ============= ===================================
Mode        ``scan_mode``    ``scan_en``   Clocks
=========== ================ ============= ===================================
``func``    0                0             functional periods
``shift``   1                1             both clocks at 10 ns
=========== ================ ============= ===================================

``scan_in`` and ``scan_out`` are 25 bits wide. Chains 0 to 15 belong to the
lanes (four per lane, lane 0 first), 16 to 19 to the engine, 20 to 23 to the
top's ``core_clk`` logic and 24 to the top's ``cfg_clk`` logic. A chain holds
flops of one clock domain only and at most about 800 of them. ``scan_en``
also drives the test enable of every clock gate. ``scan_mode`` drives no
logic and exists so that the constraints can set the mode. The top's own
chains are stitched after synthesis, so the RTL ties their outputs to 0.

Power and IR drop
=================

The block has one supply and one ground net. The top's grid runs M7 straps
over the partitions, joined to the partitions' M6 supply pins, and is fed
where the chip's M8 grid lands on M7. You must land the M8 grid on those M7
straps over the whole block.

The static IR drop limit of 3% per rail is the block's own, counted from the
M7 feed points. It is shared as 1.5% on the top's grid and 1.5% inside a
partition, 9.45 mV each at the SS supply of 0.63 V. The drop above M7 belongs
to the chip's budget. The analysis adds 4 mW for each staging bank macro and
2 mW for each two-port macro (90 mW for the block, planned) to the logic's
power on the workload run. The logic's power is taken from that run on the
final netlist and is not recorded yet.

Routing and pins
================

The block routes signals and supplies up to M7, and its partitions up to M6.
Core ports are on the north edge in core order, core 0 at the west end. The
mesh ports are on the west edge, the AXI port on the east edge, and the
register port, resets and scan ports on the south edge. The outline is a 2:1
rectangle, planned at about 388 x 194 um and fixed at RTL freeze.

Partition views
===============

The four lanes (``u_lane0`` to ``u_lane3``, all of module ``niu_lane``) and
the engine (``u_engine``) are hardened partitions. For the top, each placed or
routed partition is written out as a LEF abstract and a Liberty timing model.
Each Liberty file is written in a session with one corner loaded, from
constraints without a driving cell on the clock port, so that the model does
not count the clock driver into its arcs. The top is timed on these models,
and a flat timing run through both levels checks clock insertion, skew and
the paths between levels.

Hand-off views
==============

For each level and for both revisions (base at 960 MHz and B0 at 1.0 GHz) the
Makefile builds these views:

=========== ==========================================================
View        Contents
=========== ==========================================================
GDS         layout with the partitions merged into the top
LEF         abstract of the block for chip routing
Liberty     timing model of the block at the sign-off corners
Netlist     final Verilog netlist
SPEF        parasitics extracted from the routed layout
SDC         constraints of the ``func`` and ``shift`` modes
=========== ==========================================================

What the block expects
======================

From the mesh router:

* It sends on the ejection port at most one flit per cycle and only with a
  credit from ``mesh_ej_credit``, starting from zero credits after reset.
* It delivers the flits of one message back to back in their queue.
* It grants its injection buffer depth on ``mesh_inj_credit`` after its
  reset and one credit per freed entry afterwards.

From each core:

* It sends on its transmit port only with a credit from ``coreN_tx_credit``,
  and marks the last flit of each message.
* It grants at most 127 receive credits per queue after its reset, one pulse
  per cycle on ``coreN_rx_credit``, and takes every flit that the NIU sends
  under them.

From the L2:

* It serves 256-bit AXI4 INCR bursts of two beats, with up to 64 reads
  outstanding, returned in any order across IDs.
* A write is visible to later reads once its write response has been sent.
* It ties the AXI4 fields that the NIU does not drive (lock, cache,
  protection, QoS, region and user) to the values of a normal data access.
* For full reinjection rate from memory, the refill round trip must stay
  within 48 cycles. The NIU's own part is 34 cycles for lane 0, so the L2
  can take about 14 cycles to answer a read (Accentor-NIU Design Plan,
  section Staging and rates).

From software:

* It configures every ring that can receive spills, sizes it for its queue's
  largest backlog and keeps rings apart from each other and from other data.
* It reads STATUS after errors and RING_STATUS for the state of a ring.
