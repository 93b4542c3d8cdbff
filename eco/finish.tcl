# B0 fill, extraction and figures of a round

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl
source eco/common.tcl
set round_dir $::env(B0_ROUND_DIR)
set round $::env(B0_ROUND)
set base_db $::env(B0_BASE)

# Read the routed round
# A round that routed nothing finishes from its edited database. A DEF
# carries no module hierarchy, and the top, which keeps its units as
# modules, came back from one with 9,527 of its drivers unannotated in its
# extraction (run X33).
set handle [open $round_dir/reports/${round}_route.txt]
set unchanged [regexp -line {^unchanged$} [read $handle]]
close $handle
if {$unchanged} {
  puts "== b0 finish: reading $round_dir/${round}_edit.odb"
  read_db $round_dir/${round}_edit.odb
} else {
  puts "== b0 finish: reading $round_dir/${round}_route.def"
  read_lef $tech_lef
  foreach file [concat [cell_lefs $eco_vts] $macro_lefs] {
    read_lef $file
  }
  if {$level eq "niu_top"} {
    foreach part {niu_lane niu_engine} {
      read_lef [partition_view $part lef]
    }
  }
  read_def $round_dir/${round}_route.def
}
read_b0_corners {SS FF}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Fill the rows and connect the supplies
# A DEF carries no supply rules, so they are given again.
set fill_cells {}
foreach tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_placement

# Write the database, netlist and DEF ahead of extraction
write_db $round_dir/${round}_final.odb
write_verilog $round_dir/${round}_final.v
write_def $round_dir/${round}_final.def
puts "== b0 finish: wrote $round_dir/${round}_final.odb"

# Time the finished round
extract_b0 $round_dir/${round}_final.spef {SS FF}
read_b0_sdc
set after [b0_figures finished]
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $round_dir/reports/${round}_final_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format end -digits 1 > $round_dir/reports/${round}_final_hold.txt

# Record the mean clock arrival at SS for the top's padding
file mkdir $round_dir/views
set handle [open $round_dir/views/${level}_clock.txt w]
puts $handle [format "core_clk %.1f" [mean_clock_arrival core_clk SS]]
close $handle

# Count the revision's changes against the base
set base [odb::dbDatabase_create]
odb::read_db $base $base_db
set counts [count_changes [[$base getChip] getBlock] $block]
set share [expr {100.0 * [dict get $counts touched] / max(1, [dict get $counts base])}]

# Write the round's summary
set start [dict create]
set file $round_dir/reports/${round}_start.dict
if {[file readable $file]} {
  set handle [open $file]
  set start [read $handle]
  close $handle
}
set routed [open $round_dir/reports/${round}_route.txt]
set violations [lindex [read $routed] 1]
close $routed
set handle [open $round_dir/reports/${round}_summary.txt w]
puts $handle [format "%-34s %12s %12s" "$level round $round, 1000 ps" start finished]
foreach {key label unit} {
  setup "setup WNS at SS" ps
  setup_tns "setup TNS at SS" ps
  setup_failing "failing setup endpoints" ""
  hold "hold WNS at FF" ps
  hold_failing "failing hold endpoints" ""
  cells "cells" ""
  slvt "SLVT share" %
} {
  set was [expr {[dict exists $start $key] ? [dict get $start $key] : ""}]
  set now [dict get $after $key]
  if {$unit eq ""} {
    puts $handle [format "%-34s %12s %12d" $label $was $now]
  } else {
    puts $handle [format "%-34s %12s %12s" "$label ($unit)" \
      [expr {$was eq "" ? "" : [format %.1f $was]}] [format %.1f $now]]
  }
}
puts $handle ""
puts $handle [format "%-34s %12d" "cells added since the base" [dict get $counts added]]
puts $handle [format "%-34s %12d" "threshold swaps" [dict get $counts threshold]]
puts $handle [format "%-34s %12d" "drive changes" [dict get $counts drive]]
puts $handle [format "%-34s %12d" "cells moved" [dict get $counts moved]]
puts $handle [format "%-34s %12d" "cells removed" [dict get $counts removed]]
puts $handle [format "%-34s %12d" "cells touched" [dict get $counts touched]]
puts $handle [format "%-34s %12d" "cells in the base" [dict get $counts base]]
puts $handle [format "%-34s %12d" "3% of the base" [expr {int(floor([dict get $counts base] * $b0_share_limit / 100.0))}]]
puts $handle [format "%-34s %12s" "share touched" [format %.2f%% $share]]
puts $handle [format "%-34s %12d" "router violations" $violations]
close $handle
set handle [open $round_dir/reports/${round}_summary.txt]
puts [read $handle]
close $handle

# Judge the budgets
set failures {}
if {$share > $b0_share_limit} {
  lappend failures [format "%.2f%% of the base's cells touched, limit %.1f%%" $share $b0_share_limit]
}
if {[dict get $after slvt] > $b0_slvt_limit} {
  lappend failures [format "SLVT share %.1f%%, limit %.1f%%" [dict get $after slvt] $b0_slvt_limit]
}
if {[llength $failures]} {
  error "b0 $level round $round: [join $failures {, }]"
}
puts "== b0 finish: $level round $round within the change and SLVT budgets"
