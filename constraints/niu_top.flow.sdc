# Top level, implementation constraints

# Leave scan_en free, so that placement and repair see both the capture
# and the shift paths.
source constraints/core_clock.sdc
source constraints/cfg_clock.sdc
source constraints/niu_top.sdc

# Time scan enable at the shift clock
# scan_en is held low in functional mode and changes only between shift
# bursts on the 10 ns clock, so its paths into core_clk flops get ten
# cycles here. At the 1000 ps budget, repair chains buffers across the
# whole block to reach every SE pin in time.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks core_clk]

# scan_en into the register port's cfg_clk flops
# The crossing bound from core_clk would hold scan_en to one core_clk
# period counted from the tree's mean arrival. Like the paths above, these
# settle between shift bursts, so they get the 10 ns of the shift clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Setup margin into the partitions
# A partition's timing view leaves out the 5% OCV on its own cells, and its
# input arcs hide the slew of the top's long wires. Flat timing of D32 read
# lane 3's ejection inputs 42.3 ps worse than the top did on the views
# (-39.8 ps against +2.5 ps at 1000 ps), so the top repairs its paths into
# the partitions with 45 ps more setup uncertainty.
set_clock_uncertainty -setup 75 [get_pins {u_lane*/core_clk u_engine/core_clk}]
