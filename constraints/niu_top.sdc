# Top level constraints shared by every mode

source constraints/derates.sdc

# Drivers and loads
# The clock ports get the same driver as the data ports, since the top is
# timed from its pins and writes no abstract.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the port registers, with a
# minimum delay of 0 on every port.
source /opt/signoff/sdc.tcl
proc set_port_budget {pattern clock budget} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {![llength $inputs] && ![llength $outputs]} {
    error "no port matches $pattern"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Mesh router, west edge
set_port_budget mesh_* core_clk 400

# Cores, north edge
foreach core {0 1 2 3} {
  set_port_budget core${core}_* core_clk 450
}

# AXI4 master, east edge
set_port_budget axi_* core_clk 500

# Register port, south edge
set_port_budget reg_* cfg_clk 3500

# Resets, south edge
# Each reset is timed as an input of its own clock, so the path into its
# synchronizer keeps setup and hold checks.
set_port_budget core_rst_n core_clk 400
set_port_budget cfg_rst_n cfg_clk 3500

# Scan, south edge
# Chains 0 to 23 shift on core_clk and chain 24 on cfg_clk. Each port
# takes one budget only, since a second input delay on a port with a
# reference pin is refused once the tree is built.
set core_chains {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget [concat scan_mode scan_en $core_chains] core_clk 400
set_port_budget {scan_in[24] scan_out[24]} cfg_clk 400

# Clock domain crossings
# Every signal between core_clk and cfg_clk either enters a synchronizer or
# is held stable by the four-phase handshake while the far side samples it.
# Each crossing is bounded to one core_clk period rather than cut, so that
# its skew against the handshake stays inside one synchronizer cycle.
set crossing_bound 1000
set sync_inputs [get_pins {u_reg_port/u_*_sync.stage1_reg/D u_registers/u_*_sync.stage1_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Held register access, cfg_clk to core_clk
set held_request [get_cells {u_reg_port/request_reg u_reg_port/request_write_reg
  u_reg_port/request_address[*]_reg u_reg_port/request_data[*]_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Held response, core_clk to cfg_clk
set response_capture [get_cells {u_reg_port/reg_rdata[*]_reg u_reg_port/reg_error_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $response_capture
set_false_path -hold -from [get_clocks core_clk] -to $response_capture

# Constant engine outputs
# Blocks are 64-byte aligned, so the engine ties the low six address bits of
# both AXI channels. Its abstract has no arc for a tied pin, so the constant
# is given here to keep the top's AXI slice flops constrained. Every ARID bit
# carries a read slot (lane n reads with IDs 16n to 16n + 11) and is timed.
set_case_analysis 0 [get_pins {u_engine/axi_araddr[0] u_engine/axi_araddr[1] u_engine/axi_araddr[2]
  u_engine/axi_araddr[3] u_engine/axi_araddr[4] u_engine/axi_araddr[5]}]
set_case_analysis 0 [get_pins {u_engine/axi_awaddr[0] u_engine/axi_awaddr[1] u_engine/axi_awaddr[2]
  u_engine/axi_awaddr[3] u_engine/axi_awaddr[4] u_engine/axi_awaddr[5]}]
