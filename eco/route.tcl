# B0 incremental route of the changed nets

source flow/lib/setup.tcl
source flow/blocks/$level/setup.tcl
source eco/common.tcl
set round_dir $::env(B0_ROUND_DIR)
set round $::env(B0_ROUND)

# Read the edited block from its DEF
# The router stops with a segmentation fault while it writes access
# points back into a database that was routed before (run X11), so the
# block is read from the DEF, which carries none.
puts "== b0 route: reading $round_dir/${round}_edit.def"
read_lef $tech_lef
foreach file [concat [cell_lefs $eco_vts] $macro_lefs] {
  read_lef $file
}
if {$level eq "niu_top"} {
  foreach part {niu_lane niu_engine} {
    read_lef [partition_view $part lef]
  }
}
read_def $round_dir/${round}_edit.def
set block [ord::get_db_block]

# Find the cells that the round placed, moved or resized
# Their footprints are compared with the round's start database, and each
# is kept, grown by 0.1 um, in a grid of 5 um squares for the search below.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(B0_START)
set start_block [[$start_db getChip] getBlock]
set bucket 5000
set changed {}
set boxes_near {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} continue
  set old [$start_block findInst [$inst getName]]
  if {$old ne "NULL" && [$old getLocation] eq [$inst getLocation] && [$old getOrient] eq [$inst getOrient] &&
      [footprint [[$old getMaster] getName]] eq [footprint [$master getName]]} continue
  lappend changed $inst
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 100}]
  set y0 [expr {[$box yMin] - 100}]
  set x1 [expr {[$box xMax] + 100}]
  set y1 [expr {[$box yMax] + 100}]
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend boxes_near "$i,$j" [list $x0 $y0 $x1 $y1]
    }
  }
}
puts "== b0 route: [llength $changed] cells placed, moved or resized"

# Pass a round that changed no wire straight on
# A round of threshold swaps alone leaves every net routed, and then there
# is nothing for the router to do.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
if {![llength $changed] && !$unrouted} {
  set handle [open $round_dir/reports/${round}_route.txt w]
  puts $handle "violations 0"
  puts $handle "unchanged"
  close $handle
  write_def $round_dir/${round}_routed.def
  puts "== b0 route: no cell or net changed, wrote $round_dir/${round}_routed.def as read"
  exit
}

# Whether a shape on the lower layers overlaps one of those cells
proc near_changed {layer x0 y0 x1 y1} {
  global boxes_near bucket
  if {$layer ni {M1 M2 M3 V1 V2}} {
    return 0
  }
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $boxes_near "$i,$j"]} continue
      foreach box [dict get $boxes_near "$i,$j"] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold every routed net as special wiring
# The router takes up and routes again every regular net that it finds,
# and the wires in place then count against it (run X12: 1.3 million
# violations in the first pass). A special net is an obstacle to it, so
# each routed net is made special for the route, with its shapes copied
# as special wires. The router still takes up such a net's own wires.
set held {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set boxes 0
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set shapes {}
  set near 0
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set piece [$shape cget -shape]
      if {[$piece isVia]} {
        set via [$piece getTechVia]
        if {$via eq "NULL"} {
          set via [$piece getVia]
        }
        lappend shapes [list via $via {*}[$piece getViaXY]]
        set layer [[$via getBottomLayer] getName]
      } else {
        lappend shapes [list wire [$piece getTechLayer] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
        set layer [[$piece getTechLayer] getName]
      }
      if {!$near && [near_changed $layer [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} {
        set near 1
      }
    }
  }

  # Route a net again when its wires cross a changed cell
  # A held wire over a new or moved cell would block the access to its
  # pins, which the router then reports as shorts it cannot mend. Clock
  # wires stay, so that the tree keeps its routed latency.
  if {$near && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
    incr released
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    odb::dbSBox_create $special {*}[lrange $item 1 end] COREWIRE
    incr boxes
  }
  $net setSpecial
  lappend held $net
}
puts "== b0 route: [llength $held] nets held with $boxes shapes, $released more routed again beside changed cells"

# Route the other nets globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $min_routing_layer 0.5
global_route -allow_congestion -congestion_report_file $round_dir/reports/${round}_congestion.rpt

# Route in detail
puts "== b0 route: detailed route"
set start [clock seconds]
set failed [catch {detailed_route -output_drc $round_dir/reports/${round}_route_drc.rpt \
  -droute_end_iter 24 -verbose 1} message]
if {$failed} {
  error "detailed route stopped: $message"
}
set violations [drt::detailed_route_num_drvs]
puts "== b0 route: $violations violations after detailed route, [expr {[clock seconds] - $start}] s"

# Record the router's result
set handle [open $round_dir/reports/${round}_route.txt w]
puts $handle "violations $violations"
close $handle

# Write the routed nets
# The DEF is written ahead of the check, so that a long route is kept for
# reading whatever the check finds. Held nets are written as special wires
# here, and eco/splice.tcl gives them back their own.
write_def $round_dir/${round}_routed.def
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr open
  if {$open <= 10} {
    puts "== b0 route: [$net getName] has no wire"
  }
}
if {$open} {
  error "$open routed nets are left without wires"
}
puts "== b0 route: wrote $round_dir/${round}_routed.def"
