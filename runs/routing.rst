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
