# Clock reroute ECO on the routed block: which nets to route again

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/blocks/$level/setup.tcl

# Clock pins over this slew at TT have their net routed again, in ps
# Sign-off allows 60 ps at TT. The lane's detailed route (R33) took one
# leaf net with five loads within 20 um of its driver round a detour up
# to M6, with 30.3 fF of wire and 181 ps of slew at its far pins, and
# another along M2 and M3 to 83 ps; routed again alone, they read 13 ps
# and 34 ps.
if {![info exists reroute_clock_slew]} {
  set reroute_clock_slew 58
}
set work_dir $build_dir/reroute
file delete -force $work_dir
file mkdir $work_dir/reports $work_dir/logs

# Time the timing ECO's block at TT on its extracted wires
puts "== reroute: reading $level"
read_db $build_dir/5_3_eco.odb
foreach file [cell_lefs SLVT] {
  read_lef $file
}
read_corners {TT} $eco_vts
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/5_5_start.spef
read_spef -corner TT $work_dir/5_5_start.spef
set ::clock_tree_built 1
read_flow_sdc

# Find the clock nets that drive a register or macro clock pin over the
# slew
set nets {}
set pins 0
set worst 0.0
set scenes [list [sta::find_scene TT]]
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 2])}]
    }
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $reroute_clock_slew} continue
  incr pins
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set nets [$net getName] 1
}
set handle [open $work_dir/reports/5_5_nets.txt w]
puts $handle "clock pins over $reroute_clock_slew ps at TT: $pins, worst [format %.1f $worst] ps"
foreach name [dict keys $nets] {
  puts $handle $name
}
close $handle
puts "== reroute: $pins clock pins over $reroute_clock_slew ps at TT (worst [format %.1f $worst] ps) on [dict size $nets] nets"

# Pass a block with nothing to route on unchanged
if {![dict size $nets]} {
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_5_reroute.odb
  puts "== reroute: no net to route again, wrote $build_dir/5_5_reroute.odb as read"
  exit
}

# Stop a block with module hierarchy
# The nets come back through DEF, which carries no hierarchy, and the top
# read back from one lost the parasitics of 9,527 drivers in extraction
# (run X33).
if {[llength [[ord::get_db_block] getModInsts]]} {
  error "reroute: $level keeps module hierarchy, which the DEF of the reroute would lose"
}

# Take up those nets' wires in a copy read apart
# Extraction drops the router's patches from the database it reads, so the
# edits go to a second copy of the timing ECO's database.
set copy [odb::dbDatabase_create]
odb::read_db $copy $build_dir/5_3_eco.odb
set block [[$copy getChip] getBlock]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
odb::write_db $copy $work_dir/1_edit.odb
odb::write_def $block $work_dir/1_edit.def
set handle [open $work_dir/1_nets.txt w]
puts $handle [join [dict keys $nets] \n]
close $handle
puts "== reroute: wrote $work_dir/1_edit.def with [dict size $nets] nets to route"
