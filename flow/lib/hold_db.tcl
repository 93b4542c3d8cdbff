# Routed hold ECO: routed nets back into the block

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/blocks/$level/setup.tcl
source eco/common.tcl
set work_dir $build_dir/hold

# Read the router's result
# The router read the block from DEF with every other net held as special
# wiring, so the nets that carry regular wires here are the ones it routed.
puts "== hold db: reading $work_dir/1_routed.def"
read_lef $tech_lef
foreach file [concat [cell_lefs $eco_vts] $macro_lefs] {
  read_lef $file
}
if {$level eq "niu_top"} {
  foreach part {niu_lane niu_engine} {
    read_lef [partition_view $part lef]
  }
}
read_def $work_dir/1_routed.def
set block [ord::get_db_block]
set handle [open $work_dir/reports/1_route.txt]
set routed_violations [lindex [regexp -inline -line {^violations \d+$} [read $handle]] 0]
close $handle
if {$routed_violations ne "violations 0"} {
  error "hold db: the router left $routed_violations"
}
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend routed $net
}
puts "== hold db: [llength $routed] nets routed"

# Check the rules between the routed nets and the held ones
# The router does not keep the end-of-line rules against held wiring, so
# every marker near the routed nets that names one of them and another
# net stops the stage.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net $routed {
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
set report $work_dir/reports/1_check.rpt
drt::check_drc -box [list [expr {$x0 - $edge}] [expr {$y0 - $edge}] [expr {$x1 + $edge}] [expr {$y1 + $edge}]] \
  -output_file $report -marker_name hold
set names {}
foreach net $routed {
  dict set names [$net getName] 1
}
set handle [open $report]
set sources {}
set markers 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
    set sources {}
    foreach item [regexp -all -inline {\S+} $text] {
      if {[regexp {^net:(.+)$} $item -> name]} {
        lappend sources $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> a b c d layer]} {
    set ours 0
    foreach name $sources {
      if {[dict exists $names $name]} {
        incr ours
      }
    }
    if {$ours && [llength $sources] > 1} {
      puts "== hold db: marker on $layer at $a $b um, nets $sources"
      incr markers
    }
    set sources {}
  }
}
close $handle
if {$markers} {
  error "hold db: $markers markers between routed and held nets"
}
puts "== hold db: no marker between routed and held nets"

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

# Put the routed wires into the edited block
set edited [odb::dbDatabase_create]
odb::read_db $edited $work_dir/1_edit.odb
set edited_block [[$edited getChip] getBlock]
foreach net $routed {
  set target [$edited_block findNet [$net getName]]
  if {$target eq "NULL"} {
    error "hold db: no net [$net getName] in the edited block"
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
puts "== hold db: wrote $build_dir/5_6_hold.odb with [llength $routed] nets routed again"
