# Clock reroute ECO on the routed block: the database from the spliced DEF

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/blocks/$level/setup.tcl
source eco/common.tcl
set work_dir $build_dir/reroute
set round [expr {[info exists ::env(B0_ROUND)] ? $::env(B0_ROUND) : 1}]

# Rounds of routing before the stage gives up
set reroute_rounds 6

# Read the block with the routed nets spliced in
# The base's own partition views serve the top here, not the B0 ones.
puts "== reroute: reading $work_dir/${round}_route.def"
read_lef $tech_lef
foreach file [concat [cell_lefs $eco_vts] $macro_lefs] {
  read_lef $file
}
if {$level eq "niu_top"} {
  foreach part {niu_lane niu_engine} {
    read_lef [partition_view $part lef]
  }
}
read_def $work_dir/${round}_route.def
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_placement

# Check the rules between the routed nets and their neighbours
# The router holds every other net as special wiring, and it does not
# keep the end-of-line rules against such wires: on the lane a rerouted
# leaf net came within the M5 end-of-line keep-out of a held net, which
# the router passed and sign-off marked (SO24). A marker between a
# routed net and another net names both, and that net is routed again
# with them in the next round. Markers that name one net alone are left
# to the router's own count, since the check reads many of them at the
# edges of the macros and of its window that sign-off does not (118 such
# within 2 um of the lane's two rerouted clock nets).
set handle [open $work_dir/${round}_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "reroute: net $name has no wire after round $round"
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set piece [$shape cget -shape]
      set x0 [expr {min($x0, [$piece xMin])}]
      set y0 [expr {min($y0, [$piece yMin])}]
      set x1 [expr {max($x1, [$piece xMax])}]
      set y1 [expr {max($y1, [$piece yMax])}]
    }
  }
}
set units [$block getDbUnitsPerMicron]
set near [expr {2 * $units}]
set edge [expr {5 * $units}]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set report $work_dir/reports/${round}_check.rpt
drt::check_drc -box [list [expr {$x0 - $edge}] [expr {$y0 - $edge}] [expr {$x1 + $edge}] [expr {$y1 + $edge}]] \
  -output_file $report -marker_name reroute

# Read the markers and the nets that they name
# Every violation that the router itself left counts: it cannot move a
# held net, and on the top it left 4 end-of-line markers between a
# rerouted clock net and a held one in a round of 6 nets (run X33).
proc read_markers {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set markers {}
  set sources {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources {}
      foreach item [regexp -all -inline {\S+} $text] {
        if {[regexp {^net:(.+)$} $item -> name]} {
          lappend sources $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> a b c d layer]} {
      lappend markers [list $layer $a $b $c $d $sources]
      set sources {}
    }
  }
  return $markers
}
set found {}
foreach marker [read_markers $work_dir/reports/${round}_route_drc.rpt] {
  lappend found $marker
}
foreach marker [read_markers $report] {
  lassign $marker layer a b c d sources
  if {$c * $units < $x0 - $near || $a * $units > $x1 + $near || $d * $units < $y0 - $near || $b * $units > $y1 + $near} continue
  set routed 0
  foreach name $sources {
    if {$name in $names} {
      incr routed
    }
  }
  if {!$routed || [llength $sources] < 2} continue
  lappend found $marker
}
set markers [llength $found]
set marked {}
foreach marker $found {
  lassign $marker layer a b c d sources
  puts "== reroute: marker on $layer at $a $b um, nets $sources"
  foreach name $sources {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set marked $name 1
  }
}
puts "== reroute: round $round, $markers markers between the [llength $names] routed nets and others"
if {$markers && ![dict size $marked]} {
  error "reroute: the markers name no net to route again"
}

# Write the database once the routed nets are clean
if {!$markers} {
  write_db $build_dir/5_5_reroute.odb
  puts "== reroute: wrote $build_dir/5_5_reroute.odb"
  exit
}
if {$round >= $reroute_rounds} {
  error "reroute: $markers markers left after $round rounds"
}

# Take up the marked nets for the next round
# The other routed nets keep their new wires, so that each round routes
# only the nets at its markers: routed again together, the top's 214
# clock nets came out with 11 new markers in other places (run X33).
set next [expr {$round + 1}]
set names [dict keys $marked]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $work_dir/${next}_edit.odb
write_def $work_dir/${next}_edit.def
set handle [open $work_dir/${next}_nets.txt w]
puts $handle [join $names \n]
close $handle
puts "== reroute: wrote $work_dir/${next}_edit.def with [llength $names] nets to route"
