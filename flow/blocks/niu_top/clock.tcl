# Clock tree settings

# Buffers
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_sink_reach 30
set clock_buffer_distance 40
set clock_macro_buffer BUFx4_ASAP7_75t_L

# Clock gate feeds
set clock_gate_root_buffer BUFx12f_ASAP7_75t_L
set clock_gate_feed_buffer BUFx8_ASAP7_75t_L
set clock_gate_group_size 4
set clock_gate_group_diameter 30

# Gates sized up to ICGx4 in LVT
# With the RTL's ICGx1 in RVT the AXI master's gated data registers stood
# 60 to 70 ps after the engine's pin and set the common target (run K63).
set clock_gate_master ICGx4_ASAP7_75t_L

# Slowest register clock pin a leaf may leave at SS, placement estimate, in ps
set clock_leaf_slew 50

# Layer on which the branch padding estimates clock wires
# On M5 the padding read the trunk's far end slow: against the routed
# and extracted D21, lane 3's pin came 32 ps and the engine's 36 ps
# earlier than the estimate, the east channel's registers 50 ps earlier
# and the west channel's within 6 ps. The trunk runs on M6 and M7 at
# double spacing. Read on M6 the same tree lies within -12 to +28 ps of
# its routed arrivals, on M7 within -29 to +14 ps.
set clock_pad_wire_layer M6

# Branch padding, one buffer step in ps
set clock_pad_buffer BUFx2_ASAP7_75t_L
set clock_pad_step 20

# Partition branches
# Each partition's clock pin is padded to the common target less the
# mean arrival inside that partition, so that flops of every level arrive
# together, lane 3 and the engine included.
set partition_clock_latency {}
foreach part {niu_lane niu_engine} {
  set handle [open build/$part/views/${part}_clock.txt]
  dict set partition_clock_latency $part [lindex [gets $handle] 1]
  close $handle
}

# Lead of the input ports' registers, in ps at SS
# Before repair the input ports miss hold at FF by 40 to 90 ps, from the
# 5% derates on about 420 ps of latency and from far branches that stand
# late at FF (run K34). A lead of 45 ps keeps within the 52 ps that port
# registers may stand from the mean arrival, and took the global route's
# overflow from 25,536 to 17,666 (runs G52 and G53).
set clock_port_register_lead 45

# Branches that lead with the port registers
# The transmit hold registers capture the entries through the read
# multiplexer alone, so they lead with them. Clocked at the target, they
# took a hold cell on every bit (run K32).
set clock_lead_branches {u_tx_hold*}

# Delay cells for hold repair
# The kit's hold buffers are barred with the other xp cells, so hold
# repair would string BUFx2 cells instead, four to six for each port bit.
set clock_hold_delay_cells {HB*xp67_ASAP7_75t_R}

# Hold margins at both corners, in ps
# The tree's hold repair stops at its buffer limit at either margin (runs
# K40 and K42), so the tree keeps the smaller one, and the route stage the
# partitions' 10 ps. The mesh ejection ports that the route stage repaired
# to +10.0 ps on the global route read -15.8 ps at SS and -8.7 ps at FF once
# routed and extracted (runs R37 and D20), but at 25 ps the route stage found
# 6,154 endpoints to repair, stopped at its buffer limit and legalized every
# cell, and setup fell to -50.0 ps (run R39).
set hold_margin 5
set route_hold_margin 10

# Hold buffers after the tree, as a share of the cells
# At 30% the top's 8,600 hold buffers crowded the east edge's AXI
# registers until legalization failed (DPL-0036, run K19).
set clock_hold_buffer_percent 10

# Legalization after repair
# Only the cells that repair added or resized move. Legalizing every cell
# after the tree's hold repair moved cells by 24,487 um in all and added 7%
# to the wire length, and the global route overflowed by 64,046 (runs K34
# and G43), against 24,687 with the other cells locked (runs K40 and G50).
set legalize_repaired_only 1

# Global route congestion iterations
# With three, the router left 6,077 of overflow inside the partitions'
# outlines, on nets between channels that placement had drawn straight
# across a lane, and with fifty it took every one round through the strips
# in 14 s (runs G65 and G66 on the placed top of the new bus plan).
set global_route_iterations 50

# Resistance-aware global route
# The router left the long nets of the top on M2 and M3: the credit return
# from lane 3 to the ejection unit ran about 180 um on them behind one
# buffer, took 204 ps on that hop, and the route stage's repair ended at
# -48.7 ps (run R36). With the critical nets moved to the upper layers
# the same global route reads -35.9 ps against -65.7 ps, and -0.26 ns of
# total negative slack against -2.90 ns (runs G78 and G79).
set global_route_resistance_aware 1

# Detailed route passes
# On the old bus plan the top's route did not converge, and it ended after
# eight passes. On the new one the eight passes took 12,286 violations down
# to 43 (run R27), all at the engine's west pins, so the top takes the
# router's 24 like the partitions.

# Setup repair on the global route keeps every buffer
# Removing buffers took the ejection bus into lane 3 from -266.6 ps to
# -631.5 ps in its first 1,500 moves (run R6); without removal repair
# ended at -253.8 ps within minutes (run R7).
set route_setup_repair_options {-skip_buffer_removal}

# Slew margin after global route, in percent
# Without slew repair on the global route, the top's first clean route on
# the new bus plan left 351 pins over the 320 ps limit at SS: 308 data
# inputs of the transmit entries, whose core ports stand at the north edge
# and whose buffers at the channels' south ends, at up to 431 ps, and the
# scan enables of two port registers at up to 699 ps (sign-off of D20).
set route_slew_margin 10

# Setup after the incremental route below which repair runs again, in ps
set route_detour_limit -100

# Register tree by region
# Each channel and strip gets a tree of its own on a trunk along the south
# channel, so that no clock net crosses a partition.
set clock_regions 1
