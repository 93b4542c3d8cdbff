# Timing ECO on the routed block

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl
source flow/blocks/$level/clock.tcl

# Read the routed block
puts "== eco: reading $level"
read_db $build_dir/5_route.odb
read_corners {SS FF}
set ::clock_tree_built 1
read_flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $min_routing_layer 0.5

# Time the routed wires
# The kit's extraction rules have one corner, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_routed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_3_routed.spef
}
report_stage 5_3_routed

# Note every cell's place and master
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and load, then setup, then hold
# Slew is repaired first: on the lane's routed database a gate drove
# 33 fF of wire with a 418 ps edge into the worst endpoint (run D2).
puts "== eco: repair on routed parasitics"
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 6
if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 1} message]} {
  puts "== eco: hold repair stopped: $message"
}

# Legalize only new and resized cells
# Every other cell is locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take up the wires of every net whose pins changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "== eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# Route the changed nets in detail
set failed [catch {detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
  -droute_end_iter 24 -verbose 1} message]
if {$failed} {
  write_db $build_dir/5_3_eco_failed.odb
  error "detailed route after the ECO stopped: $message"
}
puts "== eco: [drt::detailed_route_num_drvs] violations after detailed route"
write_db $build_dir/5_3_eco.odb
puts "== eco: wrote $build_dir/5_3_eco.odb"
