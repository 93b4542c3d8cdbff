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
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $min_routing_layer 0.5
estimate_parasitics -global_routing

# Read the constraints once the parasitics are in
# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick once, when they are read. Read
# before the parasitics, they pick a register from the cells' delays
# alone: the lane's refill ports then read +4.4 ps of hold at FF where
# sign-off reads -7.7 ps (D16). Every stage after the tree does the same.
set ::clock_tree_built 1
read_flow_sdc

# Legalize after a repair as the block asks for this stage
# On the lane, legalizing every cell after the first repair moved cells by
# 5,460 um in all, and the incremental route that followed stopped on an
# edge whose usage had wrapped round (GRT-0228, run R25). The lane
# legalizes only the cells that repair added or resized.
proc route_legalize {masters} {
  if {[info exists ::route_legalize_repaired_only] && $::route_legalize_repaired_only} {
    legalize_repaired_cells $masters
  } else {
    legalize_after_repair $masters
  }
}

# Repair on the global route's parasitics
# A block that sets a slew margin has its slew repaired here, ahead of
# setup repair, because placement reads long nets well below their routed
# slew (a 116 um scan hop in the engine: 294 ps at placement, 397 ps on
# the global route, 352 ps extracted in run SO10). Run here once on the
# lane, this repair cost 79 ps of setup and 15 ps of hold, so a block
# takes it only by its own setting.
puts "== route: repair on global route"
global_route -start_incremental
set masters [cell_masters]
# A block that bounds its wire length at placement keeps the bound here:
# once legalized and routed, two of the top's repeater hops ran 120 to
# 138 um and read 344 and 346 ps of slew at SS (D24).
if {[info exists route_slew_margin]} {
  set design_options [list -slew_margin $route_slew_margin]
  if {[info exists place_max_wire_length]} {
    lappend design_options -max_wire_length $place_max_wire_length
  }
  repair_design {*}$design_options
}
if {![info exists route_setup_repair_options]} {
  set route_setup_repair_options {}
}
repair_timing -setup -repair_tns 100 -max_passes 6 {*}$route_setup_repair_options
# Hold repair may stop at its buffer limit, and what it leaves is reported
# with the stage and judged at sign-off. At 2% of the cells the lane's
# repair stopped at 989 buffers with its ingress registers at -30.4 ps
# (run R21), so the limit is 5%.
if {![info exists route_hold_buffer_percent]} {
  set route_hold_buffer_percent 5
}
if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent} message]} {
  puts "== route: hold repair stopped: $message"
}
route_legalize $masters
# The incremental route takes the block's congestion iterations too, since
# by default it runs fifty of them (over 55 minutes on the top, run R9).
set iterations {}
if {[info exists global_route_iterations]} {
  set iterations [list -congestion_iterations $global_route_iterations]
}
# and routes critical nets on the less resistive layers as the global
# route did, where the block asks for it.
set route_options {}
if {[info exists global_route_resistance_aware] && $global_route_resistance_aware} {
  set route_options -resistance_aware
}
global_route -end_incremental {*}$iterations {*}$route_options -allow_congestion \
  -congestion_report_file $build_dir/reports/5_2_congestion.rpt
check_placement
estimate_parasitics -global_routing

# Repair once more where the incremental route made a detour
# A net that the incremental route sends round a crowded edge reads far
# more than placement estimated: on the lane a hold buffer at a north edge
# port drove 116 fF at 511 ps of slew, and its path fell to -208.9 ps.
# A block that sets a limit, and whose setup is then worse than it, gets
# slew and setup repair again on the new route.
if {[info exists route_detour_limit] && [worst_slack -max] < $route_detour_limit} {
  puts "== route: second repair, setup at [format %.1f [worst_slack -max]] ps"
  global_route -start_incremental
  set masters [cell_masters]
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes 6 {*}$route_setup_repair_options
  # Repair hold again, because the cells that this repair sized up also
  # speed up short paths (the lane's port hold buffer, run R18).
  if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent} message]} {
    puts "== route: second hold repair stopped: $message"
  }
  route_legalize $masters
  global_route -end_incremental {*}$iterations {*}$route_options -allow_congestion \
    -congestion_report_file $build_dir/reports/5_2_congestion_second.rpt
  check_placement
  estimate_parasitics -global_routing
}

# Repair hold once more on the final global route
# Legalizing every cell and routing the repairs again took away the margin
# that hold repair had left: the engine's scan hop went from +10 ps to
# -7.7 ps (run R22). Hold is repaired again on the route that the detailed
# router gets, and only the cells that this repair adds are legalized.
puts "== route: hold repair on the final global route, hold at [format %.1f [worst_slack -min]] ps"
global_route -start_incremental
set masters [cell_masters]
if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent} message]} {
  puts "== route: final hold repair stopped: $message"
}
legalize_repaired_cells $masters
global_route -end_incremental {*}$iterations {*}$route_options -allow_congestion \
  -congestion_report_file $build_dir/reports/5_2_congestion_hold.rpt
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
