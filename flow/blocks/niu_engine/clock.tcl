# Clock tree settings

# Buffers
# LVT buffers keep the insertion inside the partition near 280 ps. The
# leaves cluster a few dozen flops each.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_sink_reach 30
set clock_buffer_distance 40

# Memory clock buffer
# A memory's clock pin loads 25 fF, ten times a tree buffer's input. Behind
# a BUFx4 the engine's far memory was clocked 73 ps after the buffer's
# input with a 73 ps edge at SS, and 60.5 ps at TT (run K51).
set clock_macro_buffer BUFx8_ASAP7_75t_L

# Slowest register clock pin a leaf may leave at SS, placement estimate, in ps
set clock_leaf_slew 50

# Hold margin at both corners, in ps
set hold_margin 10

# Clock gate feeds
set clock_gate_root_buffer BUFx12f_ASAP7_75t_L
set clock_gate_feed_buffer BUFx8_ASAP7_75t_L
set clock_gate_group_size 4
set clock_gate_group_diameter 30

# Gates sized up to ICGx4 in LVT
# With the RTL's ICGx1 in RVT the branches were padded toward 286.6 ps, and
# with the ICGx4 toward 252.2 ps (run K58 and its trials). An LVT gate keeps
# pace with the LVT tree across corners.
set clock_gate_master ICGx4_ASAP7_75t_L

# Branch padding, one buffer step in ps
set clock_pad_buffer BUFx2_ASAP7_75t_L
set clock_pad_step 20

# Hold margin after global route, in ps
set route_hold_margin 10

# Slew margin after global route, in percent
set route_slew_margin 10

# Setup repair on the global route keeps every buffer
# A buffer removed under the incremental route left an edge whose usage
# wrapped round, and the route stopped (GRT-0228, run R46). The lane and
# the top keep their buffers for the same repair.
set route_setup_repair_options {-skip_buffer_removal}

# Setup after the incremental route below which repair runs again, in ps
set route_detour_limit -100
