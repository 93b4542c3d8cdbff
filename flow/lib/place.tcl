# Placement
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/blocks/$level/setup.tcl
set stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : ""}]

# Read the floorplan
puts "== place: reading $level"
read_db $build_dir/2_floorplan.odb
foreach file [concat [cell_liberty SS $place_vts] $macro_libs] {
  read_liberty $file
}
if {$level eq "niu_top"} {
  foreach part {niu_lane niu_engine} {
    read_liberty build/$part/views/${part}_SS.lib
  }
}
read_flow_sdc
check_constrained
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Place globally, timing driven
puts "== place: global placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density
puts "== place: global placement done"

# Move the cells that the block places itself
if {[info procs block_place_cells] ne ""} {
  block_place_cells
}

# Order the scan chains by location
stitch_scan_chains

# Stop here for the landing checks
# The cells are legalized first, so that the keep-out and supply checks see
# them on rows.
if {$stop eq "global"} {
  file mkdir $build_dir/ci
  detailed_placement
  global_connect
  estimate_parasitics -placement
  report_stage ci_global
  check_macros
  check_supplies
  write_db $build_dir/ci/3_global.odb
  puts "== place: wrote $build_dir/ci/3_global.odb"
  exit
}

# Buffer ports and repair slew, load and fanout
puts "== place: repair_design"
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 $tie_low_cell/L
repair_tie_fanout -separation 5 $tie_high_cell/H
# A block may bound fanout, because placement estimates a long net's slew
# well below its routed slew (82 loads over 57 um in the engine read about
# 410 ps at sign-off, run SO15).
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}
if {[info exists place_max_wire_length]} {
  repair_design -max_wire_length $place_max_wire_length
} else {
  repair_design
}
report_stage 3_1_repair_design

# Repair setup at the slow corner
puts "== place: repair_timing"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 6
report_stage 3_2_repair_timing

# Legalize
puts "== place: detailed placement"
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies
check_macros
estimate_parasitics -placement
report_stage 3_place
write_db $build_dir/3_place.odb
puts "== place: wrote $build_dir/3_place.odb"
