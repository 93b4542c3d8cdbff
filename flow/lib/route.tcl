# Repair and detailed routing

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl
source flow/blocks/$level/clock.tcl

# Read the globally routed block
puts "== route: reading $level"
read_db $build_dir/5_1_global.odb
read_corners {SS FF}
set ::clock_tree_built 1
read_flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $min_routing_layer 0.5
estimate_parasitics -global_routing

# Repair on the global route's parasitics
# Slew and load repair is left to the placement and clock stages: run here
# on the lane it cost 79 ps of setup and 15 ps of hold.
puts "== route: repair on global route"
global_route -start_incremental
set masters [cell_masters]
if {![info exists route_setup_repair_options]} {
  set route_setup_repair_options {}
}
repair_timing -setup -repair_tns 100 -max_passes 6 {*}$route_setup_repair_options
# Hold repair may stop at its buffer limit, and what it leaves is reported
# with the stage and judged at sign-off.
if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 2} message]} {
  puts "== route: hold repair stopped: $message"
}
legalize_after_repair $masters
# The incremental route takes the block's congestion iterations too, since
# by default it runs fifty of them (over 55 minutes on the top, run R9).
set iterations {}
if {[info exists global_route_iterations]} {
  set iterations [list -congestion_iterations $global_route_iterations]
}
global_route -end_incremental {*}$iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/5_2_congestion.rpt
check_placement
estimate_parasitics -global_routing
report_stage 5_2_repair

# Route in detail
# The kit's technology file has no antenna rules, so there is nothing to
# repair on that account.
puts "== route: detailed route"
# The router stops after 24 passes (a block may set fewer), so that a block which does not
# converge still gives a database whose violations can be read. A net
# that the router cannot finish stops the command. The database is
# still written, so that the layout can be read, and the stage then fails.
if {![info exists route_end_iter]} {
  set route_end_iter 24
}
set failed [catch {detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
  -droute_end_iter $route_end_iter -verbose 1} message]
if {$failed} {
  write_db $build_dir/5_route_failed.odb
  error "detailed route stopped: $message"
}
puts "== route: [drt::detailed_route_num_drvs] violations after detailed route"
write_db $build_dir/5_route.odb
puts "== route: wrote $build_dir/5_route.odb"
