# Routed hold ECO: routed nets back into the block

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/blocks/$level/setup.tcl
source eco/common.tcl
set work_dir $build_dir/hold

set round [expr {[info exists ::env(B0_ROUND)] ? $::env(B0_ROUND) : 1}]

# Rounds of routing before the stage gives up
set hold_rounds 4

# Read the round with the routed nets spliced in
# Every net carries its own wiring in the spliced DEF, so the check below
# reads the rules between the routed nets and their neighbours, which the
# router does not keep against the wiring that it held.
puts "== hold db: reading $work_dir/${round}_route.def"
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

# Note the nets that this round routed
# They carry regular wiring in the router's own DEF, where the held nets
# are special.
set routed_db [odb::dbDatabase_create]
odb::read_lef $routed_db $tech_lef
foreach file [concat [cell_lefs $eco_vts] $macro_lefs] {
  odb::read_lef $routed_db $file
}
if {$level eq "niu_top"} {
  foreach part {niu_lane niu_engine} {
    odb::read_lef $routed_db [partition_view $part lef]
  }
}
odb::read_def [$routed_db getTech] $work_dir/${round}_routed.def
set names {}
foreach net [[[$routed_db getChip] getBlock] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend names [$net getName]
}
set handle [open $work_dir/${round}_routed.txt w]
puts $handle [join $names \n]
close $handle
puts "== hold db: round $round routed [llength $names] nets"

# Check the rules around the routed nets
# A marker between a routed net and another net names both, and they are
# routed again in the next round. Markers that name one net alone are
# left to the router's own count, as in the clock reroute.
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
    error "hold db: net $name has no wire after round $round"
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
set edge [expr {5 * $units}]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set report $work_dir/reports/${round}_check.rpt
drt::check_drc -box [list [expr {$x0 - $edge}] [expr {$y0 - $edge}] [expr {$x1 + $edge}] [expr {$y1 + $edge}]] \
  -output_file $report -marker_name hold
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
set found [read_markers $work_dir/reports/${round}_route_drc.rpt]
foreach marker [read_markers $report] {
  set sources [lindex $marker 5]
  set ours 0
  foreach name $sources {
    if {$name in $names} {
      incr ours
    }
  }
  if {$ours && [llength $sources] > 1} {
    lappend found $marker
  }
}
set marked {}
foreach marker $found {
  lassign $marker layer a b c d sources
  puts "== hold db: marker on $layer at $a $b um, nets $sources"
  foreach name $sources {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set marked $name 1
  }
}
puts "== hold db: round $round, [llength $found] markers between the routed nets and others"
if {[llength $found] && ![dict size $marked]} {
  error "hold db: the markers name no net to route again"
}

# Take up the marked nets for the next round
if {[llength $found]} {
  if {$round >= $hold_rounds} {
    error "hold db: [llength $found] markers left after $round rounds"
  }
  set next [expr {$round + 1}]
  foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $work_dir/${next}_edit.odb
  write_def $work_dir/${next}_edit.def
  set handle [open $work_dir/${next}_nets.txt w]
  puts $handle [join [dict keys $marked] \n]
  close $handle
  puts "== hold db: wrote $work_dir/${next}_edit.def with [dict size $marked] nets to route"
  exit
}

# Copy a routed net's wire into the edited block
# The top keeps its units as modules, which a DEF does not carry, so the
# wires go back into the edited database rather than the block being read
# from DEF (run X33 lost 9,527 drivers' parasitics that way). A wire read
# from DEF holds paths, points, vias and patches only.
proc copy_wire {source target target_db} {
  set block [$target getBlock]
  set tech [$target_db getTech]
  set wire [$source getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set pending {}
  while {1} {
    set op [$decoder next]
    if {[llength $pending] && $op != $::odb::dbWireDecoder_RULE} {
      $encoder newPath {*}$pending
      set pending {}
    }
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set pending [list [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_RULE {
        set name [[[$decoder getRule] getNonDefaultRule] getName]
        set rule [$block findNonDefaultRule $name]
        if {$rule eq "NULL"} {
          set rule [$tech findNonDefaultRule $name]
        }
        if {$rule eq "NULL" || ![llength $pending]} {
          error "hold db: rule $name of [$source getName] has no match"
        }
        $encoder newPath {*}$pending [$rule getLayerRule [lindex $pending 0]]
        set pending {}
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        $encoder addPoint $x $y
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        $encoder addPoint $x $y $ext
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        set copy [$block findVia [$via getName]]
        if {$copy eq "NULL"} {
          set copy [odb::dbVia_copy $block $via]
        }
        $encoder addVia $copy
      } \
      $::odb::dbWireDecoder_RECT {
        # The decoder's own rectangle call takes output arguments that Tcl
        # cannot pass, so the four offsets are read from the wire's data.
        set id [$decoder getJunctionId]
        $encoder addRect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]
      } \
      default {
        error "hold db: opcode $op in the wire of [$source getName]"
      }
  }
  $encoder end
}

# Put every net that a round routed into the edited block
set routed {}
for {set index 1} {$index <= $round} {incr index} {
  set handle [open $work_dir/${index}_routed.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict set routed $name 1
  }
  close $handle
}
set edited [odb::dbDatabase_create]
odb::read_db $edited $work_dir/1_edit.odb
set edited_block [[$edited getChip] getBlock]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  set target [$edited_block findNet $name]
  if {$net eq "NULL" || $target eq "NULL"} {
    error "hold db: no net $name in both blocks"
  }
  copy_wire $net $target $edited
}

# Check that every signal net of the edited block has a wire
set open 0
foreach net [$edited_block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr open
  if {$open <= 10} {
    puts "== hold db: [$net getName] has no wire"
  }
}
if {$open} {
  error "hold db: $open nets are left without wires"
}
odb::write_db $edited $build_dir/5_6_hold.odb
puts "== hold db: wrote $build_dir/5_6_hold.odb with [dict size $routed] nets routed again"
