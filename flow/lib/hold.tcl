# Routed hold ECO: port paths short of hold at FF

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl
source flow/blocks/$level/hold.tcl
set work_dir $build_dir/hold
file delete -force $work_dir
file mkdir $work_dir/reports $work_dir/logs

# Time the routed block at FF alone
# Sign-off times each corner in a session of its own, and the port budgets
# count from the register nearest the mean clock arrival at that corner.
# With both corners loaded the flow picks that register at SS, so this
# stage reads FF by itself to see the port paths as sign-off does.
puts "== hold: reading $level"
read_db $build_dir/5_5_reroute.odb
foreach file [cell_lefs SLVT] {
  read_lef $file
}
read_corners {FF} $eco_vts
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/start.spef
read_spef -corner FF $work_dir/start.spef
set ::clock_tree_built 1
read_sdc_strict constraints/$level.func.sdc
set start_hold [worst_slack -min]
puts [format "== hold: worst hold slack at FF %.1f ps" $start_hold]

# Find the port paths under the margin
# The delay cell goes on the port's own net, in front of the first cell
# that the port drives. It then delays the port's signal alone, and the
# long wires from the port buffers to the registers keep their routes:
# with the cells at the registers, the routes beside them were taken up
# and routed again, and a 95 um scan hop that ran along the new nets rose
# from 231 to 351 ps of slew at SS (trial H1).
set paths [find_timing_paths -path_delay min -slack_max $hold_eco_margin \
  -group_path_count 1000 -endpoint_path_count 1]
set loads {}
set skipped 0
set handle [open $work_dir/reports/hold_paths.txt w]
foreach path $paths {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set slack [get_property $path slack]
  if {![$start is_top_level_port]} {
    puts $handle [format "%-40s %7.1f ps  left, not from a port" [get_full_name $end] $slack]
    incr skipped
    continue
  }
  set load [get_property [lindex $points 1] pin]
  puts $handle [format "%-40s %7.1f ps  from %s, delay at %s" [get_full_name $end] $slack \
    [get_full_name $start] [get_full_name $load]]
  dict set loads [get_full_name $load] 1
}
close $handle
puts "== hold: [dict size $loads] port paths under $hold_eco_margin ps, $skipped register paths left to sign-off"

# Pass a block with nothing to mend on unchanged
if {![dict size $loads]} {
  file copy -force $build_dir/5_5_reroute.odb $build_dir/5_6_hold.odb
  puts "== hold: no port path to mend, wrote $build_dir/5_6_hold.odb as read"
  exit
}
set handle [open $work_dir/loads.txt w]
puts $handle [join [dict keys $loads] \n]
close $handle
puts "== hold: wrote $work_dir/loads.txt"
