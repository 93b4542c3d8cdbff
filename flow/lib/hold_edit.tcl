# Routed hold ECO: delay cells where setup at SS allows

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl
source flow/blocks/$level/hold.tcl
set work_dir $build_dir/hold

# Time the routed block at SS alone on the same extraction
puts "== hold edit: reading $level"
read_db $build_dir/5_5_reroute.odb
foreach file [cell_lefs SLVT] {
  read_lef $file
}
read_corners {SS} $eco_vts
source $platform_dir/setRC.tcl
read_spef -corner SS $work_dir/start.spef
set ::clock_tree_built 1
read_sdc_strict constraints/$level.func.sdc
puts [format "== hold edit: worst setup slack at SS %.1f ps" [worst_slack -max]]

# Keep the load pins whose setup slack at SS keeps the reserve
set handle [open $work_dir/loads.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set loads {}
set handle [open $work_dir/reports/hold_setup.txt w]
foreach name $names {
  set pin [get_pins $name]
  set slack [get_property $pin slack_max]
  if {$slack < $hold_eco_setup_reserve} {
    puts $handle [format "%-40s setup %7.1f ps  left, under the reserve" $name $slack]
    continue
  }
  puts $handle [format "%-40s setup %7.1f ps" $name $slack]
  lappend loads $pin
}
close $handle
puts "== hold edit: [llength $loads] of [llength $names] load pins keep $hold_eco_setup_reserve ps of setup at SS"
if {![llength $loads]} {
  error "hold edit: no load pin keeps the setup reserve"
}

# Insert one delay cell at each load pin, beside the pin
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set masters [cell_masters]
set nets {}
set index 0
foreach pin $loads {
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] 1
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  insert_buffer -buffer_cell $hold_eco_cell -load_pins $pin \
    -location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  incr index
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold edit: no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "== hold edit: inserted $index delay cells"

# Legalize the new cells alone
# Every routed cell is locked, so that a new cell which finds no room
# stops the stage rather than move routed cells.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Write the edited block for the router
write_db $work_dir/1_edit.odb
write_def $work_dir/1_edit.def
set count 0
set handle [open $work_dir/1_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $handle [$net getName]
  incr count
}
close $handle
puts "== hold edit: wrote $work_dir/1_edit.def with $count nets to route"
