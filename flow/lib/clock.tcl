# Clock tree

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl
source flow/blocks/$level/clock.tcl

# Detach memory clock pins, returning each pin with its net
proc detach_macro_clocks {} {
  global macro_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets at the bottom of the tree that the builder made below one net
proc clock_leaves {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set below 1
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$out getNet]]
      }
    }
  }
  if {!$below} {
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [list $net]
      }
    }
  }
  return $leaves
}

# Connect each memory clock pin to the nearest leaf of its old net
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set longest 0.0
  foreach entry $detached {
    lassign $entry iterm name
    set leaves [clock_leaves [$block findNet $name]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    # Clock the memory through a buffer of its own beside its leaf
    # The buffer hangs on the net above the leaf, so the memory's clock
    # arrives about with the flops'. Joined to that net directly, the
    # memory's wire slowed every leaf below it by up to 150 ps (run K12).
    set leaf_driver ""
    foreach driver [$best getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        set leaf_driver [$driver getInst]
      }
    }
    if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
      set parent [[$leaf_driver findITerm A] getNet]
      set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkmacro_*]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_macro_buffer] clkmacro_$index]
      set net [odb::dbNet_create $block clknet_macro_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      lassign [$leaf_driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm connect $net
    } else {
      $iterm connect $best
    }
    set longest [expr {max($longest, [ord::dbu_to_microns $best_distance])}]
  }
  puts [format "== clock: %d macro clock pins on buffers of their own, farthest %.1f um from its leaf" \
    [llength $detached] $longest]
}

# Count register clock pins below a net
proc clock_sinks_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        incr count [clock_sinks_below $out]
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Remove tree buffers left without a load
proc remove_idle_clock_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Move far sinks to a nearer leaf of their own tree
# The tree builder's clusters can reach well past their diameter: on the
# lane one leaf fed the ejection registers and, 50 um south, a run of drain
# chain registers, which then arrived 260 ps late (run K10). On a gated
# tree with few registers the lowest level of the builder's own tree
# drives registers directly, and on the engine one such buffer fed a
# register 90 um away, whose clock slew at TT then read 85.7 ps against
# 60 ps (run SO10). A register farther than the reach from the buffer that
# drives it moves to the nearest driving buffer of the same tree within the
# reach. Registers that have none get a new buffer of the same size at
# their centre, fed from the same net as their old buffer.
proc rehang_far_sinks {reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(?:leaf_[0-9]+|[0-9]+_[0-9]+_(?:0|_f)|[0-9]+)_(.+)$} [$inst getName] -> root]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend drivers $root $inst
        break
      }
    }
  }
  set moved 0
  set added 0
  dict for {root buffers} $drivers {
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set net [[$buffer findITerm Y] getNet]
      set stranded {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]]} continue
        lassign [$sink getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $buffer_x) + abs($sink_y - $buffer_y)}]
        if {$distance <= $reach} continue
        set best ""
        set best_distance $reach
        foreach other $buffers {
          lassign [$other getLocation] other_x other_y
          set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
          if {$other_distance <= $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best eq ""} {
          lappend stranded $iterm
          continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
      }

      # Give stranded registers a buffer of their own
      if {![llength $stranded]} continue
      set sum_x 0
      set sum_y 0
      foreach iterm $stranded {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
      set name clkbuf_far_${added}_$root
      set far [odb::dbInst_create $block [$buffer getMaster] $name]
      set far_net [odb::dbNet_create $block clknet_far_${added}_$root]
      $far_net setSigType CLOCK
      [$far findITerm A] connect [[$buffer findITerm A] getNet]
      [$far findITerm Y] connect $far_net
      foreach iterm $stranded {
        $iterm disconnect
        $iterm connect $far_net
      }
      $far setLocation [expr {$sum_x / [llength $stranded]}] [expr {$sum_y / [llength $stranded]}]
      $far setPlacementStatus PLACED
      incr added
      incr moved [llength $stranded]
    }
  }
  return [list $moved $added]
}

# Give slow leaves the next larger buffer
# A leaf that the tree builder or the move of far sinks left with over
# forty registers drives them too slowly: on the engine such a leaf of 44
# registers read 59 ps at SS on the placement estimate, and its pins came
# near the 60 ps clock slew limit at TT once routed (run SO10). Each buffer
# that drives a register clock pin over the limit takes the next size up.
proc size_clock_leaves {limit} {
  global clock_buffers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    dict set slow [get_full_name $cell] $cell
  }
  set sized 0
  foreach cell [dict values $slow] {
    set index [lsearch -exact $clock_buffers [get_property $cell ref_name]]
    if {$index < 0 || $index == [llength $clock_buffers] - 1} continue
    replace_cell $cell [lindex [get_lib_cells */[lindex $clock_buffers [expr {$index + 1}]]] 0]
    incr sized
  }
  return $sized
}

# Take out the tree builder's delay buffers
# They pad the register tree to the latency of the clock gates' own tree,
# which the gate feeds below replace.
proc remove_clock_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Clock port that drives a net, through buffers and clock gates
proc clock_source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Feed the clock gates from the root
# The tree builder puts clock gates on a tree of their own, as deep as the
# register tree, so every gated branch arrived a whole subtree late. Each
# gate's clock pin moves to one root buffer at the clock pin, and from it
# through one buffer for each small group of nearby gates. The buffers are
# made in the database directly: the resizer's insert_buffer left every
# gate whose name holds an escaped index (u_drain.store\[0\] and the like)
# on the clock port, 20 of the lane's 24 gates, where they shared the port
# net with the register tree and its pads (run K52).
proc feed_clock_gates {port} {
  global clock_gate_root_buffer clock_gate_feed_buffer clock_gate_group_size clock_gate_group_diameter
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_master ""
  if {[info exists ::clock_gate_master]} {
    set gate_master [$db findMaster $::clock_gate_master]
  }

  # Take every gate of this clock off its tree
  # Gates of another clock keep the tree that the builder gave them: on
  # the top, the register port's gates belong to cfg_clk.
  set port_net [$block findNet $port]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [clock_source_port [$clock_pin getNet]] ne $port} continue
    $clock_pin disconnect
    if {$gate_master ne ""} {
      $inst swapMaster $gate_master
    }
    lassign [$inst getLocation] x y
    lappend gates [list $inst $x $y]
  }
  set removed [remove_idle_clock_buffers]

  # Put the root buffer at the clock pin
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [$db findMaster $clock_gate_root_buffer] clkgate_root]
  set root_net [odb::dbNet_create $block clkgate_root_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation [$box xMin] [$box yMax]
  $root setPlacementStatus PLACED

  # Run a spine of relays north from the root
  # Fed from the root alone, the lane's feeds shared one net 155 um long
  # behind a long-wire buffer, with a 137 ps edge at the northern feeds.
  # Each feed hangs on the nearest point of the spine instead.
  lassign [$root getLocation] spine_x spine_y
  set spine [list [list $root_net $spine_x $spine_y]]
  if {[info exists ::clock_gate_relay_step]} {
    set north 0
    foreach entry $gates {
      set north [expr {max($north, [lindex $entry 2])}]
    }
    set step [ord::microns_to_dbu $::clock_gate_relay_step]
    set relay_net $root_net
    set relays 0
    for {set y [expr {$spine_y + $step}]} {$y < $north - $step / 2} {set y [expr {$y + $step}]} {
      set relay [odb::dbInst_create $block [$db findMaster $clock_gate_root_buffer] clkgate_relay_$relays]
      set net [odb::dbNet_create $block clkgate_relay_net_$relays]
      $net setSigType CLOCK
      [$relay findITerm A] connect $relay_net
      [$relay findITerm Y] connect $net
      $relay setLocation $spine_x $y
      $relay setPlacementStatus PLACED
      lappend spine [list $net $spine_x $y]
      set relay_net $net
      incr relays
    }
  }

  # Group nearby gates behind one buffer each
  set feed_master [$db findMaster $clock_gate_feed_buffer]
  set limit [ord::microns_to_dbu $clock_gate_group_diameter]
  set count [llength $gates]
  set feeds 0
  while {[llength $gates]} {
    lassign [lindex $gates 0] first fx fy
    set group {}
    set rest {}
    set sum_x 0
    set sum_y 0
    foreach entry $gates {
      lassign $entry inst x y
      if {[llength $group] < $clock_gate_group_size && abs($x - $fx) + abs($y - $fy) <= $limit} {
        lappend group $inst
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } else {
        lappend rest $entry
      }
    }
    set gates $rest
    set feed_x [expr {$sum_x / [llength $group]}]
    set feed_y [expr {$sum_y / [llength $group]}]
    set source ""
    foreach point $spine {
      lassign $point net x y
      set distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
      if {$source eq "" || $distance < $nearest} {
        set source $net
        set nearest $distance
      }
    }
    set feed [odb::dbInst_create $block $feed_master clkgate_feed_$feeds]
    set net [odb::dbNet_create $block clkgate_feed_net_$feeds]
    $net setSigType CLOCK
    [$feed findITerm A] connect $source
    [$feed findITerm Y] connect $net
    $feed setLocation $feed_x $feed_y
    $feed setPlacementStatus PLACED
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    incr feeds
  }
  puts "== clock: $count clock gates fed through $feeds buffers on a spine of [llength $spine] buffers, $removed gate tree buffers removed"
}

# Region of the top that holds a point
# The top's cells stand only in the channels and strips around the
# partitions, and no horizontal layer below M7 crosses a partition, so a
# point belongs to the strip or channel that holds it.
proc clock_region {x y boxes} {
  lassign [lindex $boxes 0] west_x0 south_y
  set north_y [lindex [lindex $boxes 0] 3]
  set east_x1 [lindex [lindex $boxes end] 2]
  if {$y >= $north_y} {
    return north
  }
  if {$y < $south_y} {
    return south
  }
  if {$x < $west_x0} {
    return west
  }
  if {$x >= $east_x1} {
    return east
  }
  set best ""
  set best_distance 0
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    set x0 [lindex [lindex $boxes $index] 2]
    set x1 [lindex [lindex $boxes [expr {$index + 1}]] 0]
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best channel$index
      set best_distance $distance
    }
  }
  return $best
}

# Index of the point nearest to x
proc nearest_point {x points} {
  set best 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    if {abs($x - [lindex $points $index]) < abs($x - [lindex $points $best])} {
      set best $index
    }
  }
  return $best
}

# South channel regions are split by trunk point
proc trunk_region {region x points} {
  if {$region ne "south"} {
    return $region
  }
  return south[nearest_point $x $points]
}

# Move each clock gate feed to where its gates stand after the tree
# The tree builder moves a gate to the root of the tree that it drives, so
# a feed placed at its gates' placement drives a detour: the AXI master's
# read data gates moved from 107 um to 72 um up the east channel and their
# feed stayed at 107 um, which made that branch the latest on the top and
# set the common target (run K67).
proc place_gate_feeds {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkgate_feed_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} continue
    lassign [$inst getLocation] old_x old_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$x == $old_x && $y == $old_y} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Register tree by region
# Built over the whole die, the tree's upper nets ran between buffers
# that the legalizer had pushed into different channels, straight across
# the partitions, and the router took them through the strips with up to
# 230 ps of wire (runs G54 and D9). Each strip and channel gets a tree of
# its own instead, rooted on the trunk along the south channel, and its
# clock gates are fed from the same trunk point. The north strip's root
# is reached by relays up the channel nearest the die's middle. Returns
# the nets for the tree builder.
#
# The trunk has one buffer under each partition's clock pin, chained from
# the port west to east, and every region hangs on the trunk buffer
# nearest to it. With a trunk of its own for the regions, loaded by every
# region's gate feeds, the east channel's registers were reached 550 to
# 650 ps after the port and set the partitions' target (run K61).
proc build_clock_regions {port {pins {}}} {
  global clock_root_buffer clock_gate_feed_buffer clock_gate_group_size clock_gate_group_diameter
  global clock_trunk
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_master [$db findMaster $clock_root_buffer]
  set feed_master [$db findMaster $clock_gate_feed_buffer]

  # Find the partitions' outlines, west to east
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set die [$block getDieArea]
  set south_y [expr {([$die yMin] + [lindex [lindex $boxes 0] 1]) / 2}]
  set north_y [expr {([lindex [lindex $boxes 0] 3] + [$die yMax]) / 2}]

  # Place each region's trunk point in the south channel
  set anchors [dict create \
    west [expr {([$die xMin] + [lindex [lindex $boxes 0] 0]) / 2}] \
    east [expr {([lindex [lindex $boxes end] 2] + [$die xMax]) / 2}] \
    south [expr {([$die xMin] + [$die xMax]) / 2}]]
  set middle ""
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    set x [expr {([lindex [lindex $boxes $index] 2] + [lindex [lindex $boxes [expr {$index + 1}]] 0]) / 2}]
    dict set anchors channel$index $x
    if {$middle eq "" || abs($x - [dict get $anchors south]) < abs([dict get $anchors $middle] - [dict get $anchors south])} {
      set middle channel$index
    }
  }

  # Place the trunk points under the partitions' clock pins
  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend points $x
  }
  set points [lsort -integer $points]
  if {![llength $points]} {
    set points [list [dict get $anchors south]]
  }

  # Split the south channel between the trunk points
  # A single tree for the whole south channel spread over 440 um, and its
  # far leaves stood 60 ps after its near ones (run K61).
  dict unset anchors south
  for {set index 0} {$index < [llength $points]} {incr index} {
    dict set anchors south$index [lindex $points $index]
  }

  # Sort the port's registers and clock gates by region
  set port_net [$block findNet $port]
  set registers [dict create]
  set gates [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set region [trunk_region [clock_region $x $y $boxes] $x $points]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[info exists ::clock_gate_master]} {
        $inst swapMaster [$db findMaster $::clock_gate_master]
      }
      # Feed a gate from the region of its registers
      # A gate in the north strip whose registers stand in a channel, fed
      # from the strip's root, clocked the transmit hold registers apart
      # from the entries they capture, and those paths took 149 hold
      # cells in the top of channel 3 (run K45).
      set sum_x 0
      set sum_y 0
      set count 0
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        incr count
      }
      if {$count} {
        set mean_x [expr {$sum_x / $count}]
        set region [trunk_region [clock_region $mean_x [expr {$sum_y / $count}] $boxes] $mean_x $points]
      }
      dict lappend gates $region [list $iterm $x $y]
    } else {
      dict lappend registers $region $iterm
    }
  }

  # Chain the trunk from the port, west to east
  set source $port_net
  set trunk_nets {}
  set index 0
  foreach x $points {
    set trunk [odb::dbInst_create $block $root_master clktrunk_$index]
    set trunk_net [odb::dbNet_create $block clktrunk_net_$index]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $source
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation $x $south_y
    $trunk setPlacementStatus PLACED
    lappend trunk_nets $trunk_net
    set source $trunk_net
    incr index
  }

  # Give each trunk point a tap buffer for its loads
  # With the partition pin, the regions and their gate feeds on the trunk
  # net itself, each hop of 97 um took about 95 ps, against 45 ps for a
  # hop that drives only the next trunk buffer and its tap (run K62).
  set clock_trunk {}
  set tap_nets {}
  set index 0
  foreach x $points net $trunk_nets {
    set tap [odb::dbInst_create $block $root_master clktap_$index]
    set tap_net [odb::dbNet_create $block clktap_net_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation $x $south_y
    $tap setPlacementStatus PLACED
    lappend tap_nets $tap_net
    lappend clock_trunk [list $x [$net getName] [$tap_net getName]]
    incr index
  }

  # Hang each region on its nearest trunk point
  set nets {}
  set feeds 0
  foreach {region x} [lsort -stride 2 -index 1 -integer $anchors] {
    set trunk_net [lindex $tap_nets [nearest_point $x $points]]
    set served [list [list $region $trunk_net $x $south_y]]

    # Relay the north strip's root up the middle channel
    if {$region eq $middle} {
      set relay_net $trunk_net
      set step [ord::microns_to_dbu 70.0]
      set relays 0
      for {set y [expr {$south_y + $step}]} {$y < $north_y - $step / 2} {set y [expr {$y + $step}]} {
        set relay [odb::dbInst_create $block $root_master clkregion_relay_$relays]
        set net [odb::dbNet_create $block clkregion_relay_net_$relays]
        $net setSigType CLOCK
        [$relay findITerm A] connect $relay_net
        [$relay findITerm Y] connect $net
        $relay setLocation $x $y
        $relay setPlacementStatus PLACED
        set relay_net $net
        incr relays
      }
      lappend served [list north $relay_net $x $north_y]
    }

    foreach entry $served {
      lassign $entry name feed_net tap_x tap_y
      # Root the region's register tree at its trunk point
      if {[dict exists $registers $name]} {
        set tap [odb::dbInst_create $block $root_master clkregion_$name]
        set net [odb::dbNet_create $block clkregion_${name}_net]
        $net setSigType CLOCK
        [$tap findITerm A] connect $feed_net
        [$tap findITerm Y] connect $net
        $tap setLocation $tap_x $tap_y
        $tap setPlacementStatus PLACED
        foreach iterm [dict get $registers $name] {
          $iterm disconnect
          $iterm connect $net
        }
        lappend nets [$net getName]
      }

      # Feed the region's clock gates in small groups
      set pending [expr {[dict exists $gates $name] ? [dict get $gates $name] : {}}]
      set limit [ord::microns_to_dbu $clock_gate_group_diameter]
      while {[llength $pending]} {
        lassign [lindex $pending 0] first fx fy
        set group {}
        set rest {}
        set sum_x 0
        set sum_y 0
        foreach entry $pending {
          lassign $entry iterm gx gy
          if {[llength $group] < $clock_gate_group_size && abs($gx - $fx) + abs($gy - $fy) <= $limit} {
            lappend group $iterm
            set sum_x [expr {$sum_x + $gx}]
            set sum_y [expr {$sum_y + $gy}]
          } else {
            lappend rest $entry
          }
        }
        set pending $rest
        set feed [odb::dbInst_create $block $feed_master clkgate_feed_$feeds]
        set net [odb::dbNet_create $block clkgate_feed_net_$feeds]
        $net setSigType CLOCK
        [$feed findITerm A] connect $feed_net
        [$feed findITerm Y] connect $net
        $feed setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $feed setPlacementStatus PLACED
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr feeds
      }
    }
  }

  # Give every gated branch a tree of its own
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend nets [$gated getName]
    }
  }
  puts "== clock: [dict size $registers] register regions on a trunk of $index buffers, $feeds gate feeds"
  return $nets
}

# Take out buffers that placement repair put on the clock port's net
proc remove_port_clock_buffers {port} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port]
  set removed 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach load [$output getITerms] {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Mean clock arrival at the registers below a net, in ps
proc branch_mean_arrival {net} {
  set sum 0.0
  set count 0
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Registers that an input port feeds through buffers alone
proc port_input_registers {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# Share of a branch's registers that input ports feed
proc branch_port_share {net registers} {
  set count 0
  set fed 0
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      incr count
      if {[dict exists $registers [$inst getName]]} {
        incr fed
      }
    }
  }
  return [expr {$count ? double($fed) / $count : 0.0}]
}

# Put one buffer in front of a clock pin
# The buffer is made in the database directly, because the resizer's
# insert_buffer stops on its own parasitics after a legalization.
proc add_clock_pad {iterm} {
  global clock_pad_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_pad_buffer]
  set name clkpad_$::clock_pad_count
  incr ::clock_pad_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Pad early branches to the latest one
# Each clock gate and the ungated register tree form one branch. A branch
# that arrives early gets a chain of buffers at its head, so that every
# flop of the partition sees about the same latency and the port registers
# stay near the mean arrival that the port budgets count from. A second
# pass, after legalization, tops up what the first left short. Pads are
# never taken out again, since removing cells by hand upsets the
# resizer's parasitics.
proc pad_clock_branches {port {target {}} {fraction {}}} {
  global clock_pad_buffer clock_pad_step partition_clock_latency clock_port_register_lead
  set block [ord::get_db_block]
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement

  # Find each branch's head pin and mean arrival
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_source_port $clock_net] ne $port} continue
    set branch_net [[$inst findITerm GCLK] getNet]
    lappend heads [list [$inst getName]/CLK [branch_mean_arrival $branch_net] [$branch_net getName]]
  }
  set register_root ""
  set most 0
  foreach iterm [[$block findNet $port] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set count [clock_sinks_below [[$inst findITerm Y] getNet]]
    if {$count > $most} {
      set most $count
      set register_root $inst
    }
  }
  if {$register_root eq ""} {
    error "no register tree below $port"
  }
  set branch_net [[$register_root findITerm Y] getNet]
  if {[info exists partition_clock_latency]} {
    # Pad each leaf of the top's register tree on its own
    # The top's ungated registers are few and spread over the whole die,
    # so their tree alone spread them over 333.5 to 742.9 ps at SS while
    # every gated branch stayed within 100 ps (run K26).
    foreach leaf [clock_leaves $branch_net] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf_buffer [$driver getInst]
      lappend heads [list [$leaf_buffer getName]/A [branch_mean_arrival $leaf] [$leaf getName]]
    }
  } else {
    lappend heads [list [$register_root getName]/A [branch_mean_arrival $branch_net] [$branch_net getName]]
  }

  # Count a partition's own latency into its clock pin's arrival
  if {[info exists partition_clock_latency]} {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $partition_clock_latency $master]} continue
      set pin [$inst getName]/core_clk
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      lappend heads [list $pin [expr {$arrival + [dict get $partition_clock_latency $master]}] ""]
    }
  }

  # Lead the branches of the input ports' registers
  # An input arrives with a minimum delay of 0 at the mean clock arrival,
  # so a port register clocked at the mean misses hold by its hold time,
  # the uncertainty and the derates, and took about 6,650 hold buffers at
  # the top (run K27). Clocked early, it meets hold with the setup slack
  # that the port budget leaves. A leading branch sets no target.
  set leads {}
  if {[info exists clock_port_register_lead]} {
    set registers [port_input_registers]
    foreach head $heads {
      lassign $head pin arrival net_name
      set lead 0.0
      if {$net_name ne "" && [branch_port_share [$block findNet $net_name] $registers] >= 0.5} {
        set lead $clock_port_register_lead
      }
      foreach pattern [expr {[info exists ::clock_lead_branches] ? $::clock_lead_branches : {}}] {
        if {[string match $pattern $pin]} {
          set lead $clock_port_register_lead
        }
      }
      dict set leads $pin $lead
    }
  }
  set latest 0.0
  foreach head $heads {
    lassign $head pin arrival
    if {[dict exists $leads $pin] && [dict get $leads $pin] > 0} continue
    set latest [expr {max($latest, $arrival)}]
  }
  set first_pass [expr {$target eq ""}]
  if {$first_pass} {
    set target $latest
  } elseif {$fraction eq ""} {
    # Take the target down to the latest branch as it now stands
    # On the engine the latest branch came 40 ps earlier after the first
    # pass, and the second pass padded every other branch toward its old
    # arrival (run K51).
    set target [expr {min($target, $latest)}]
  }

  # Measure the step of the pads of earlier passes
  # With a fraction given, each pass chases the latest branch as it now
  # stands, and a pad counts at what the earlier passes' pads took on
  # average once legalized, net of the latest branch's own shift.
  set step $clock_pad_step
  if {$fraction ne ""} {
    if {[info exists ::clock_pad_history]} {
      set shift [expr {$target - [dict get $::clock_pad_history target]}]
      set delta 0.0
      set pads 0
      foreach head $heads {
        lassign $head pin arrival
        if {![dict exists $::clock_pad_history $pin]} continue
        lassign [dict get $::clock_pad_history $pin] before count
        if {$count == 0} continue
        set delta [expr {$delta + $arrival - $before - $shift}]
        incr pads $count
      }
      if {$pads} {
        set step [expr {max($clock_pad_step, $delta / $pads)}]
      }
    }
    set ::clock_pad_history [dict create target $target]
    puts [format "== clock: pad step %.1f ps, pass at %.0f%% of the deficit" $step [expr {100 * $fraction}]]
  }

  # Insert whole buffer steps, rounding down
  # The first pass stops a step short on long chains, because a chain's
  # buffers come out slower than one step each once legalized.
  set inserted 0
  foreach head $heads {
    lassign $head pin arrival
    set lead [expr {[dict exists $leads $pin] ? [dict get $leads $pin] : 0.0}]
    if {$fraction ne ""} {
      set steps [expr {max(0, int($fraction * ($target - $lead - $arrival) / $step))}]
      dict set ::clock_pad_history $pin [list $arrival $steps]
    } else {
      set steps [expr {max(0, int(($target - $lead - $arrival) / $clock_pad_step))}]
      if {$first_pass && $steps > 1} {
        incr steps -1
      }
    }
    puts [format "== clock: branch %-48s %7.1f ps, lead %.0f ps, %d pads" $pin $arrival $lead $steps]
    set head_iterm [$block findITerm $pin]
    for {set pad 0} {$pad < $steps} {incr pad} {
      add_clock_pad $head_iterm
      incr inserted
    }
  }
  estimate_parasitics -placement
  puts [format "== clock: %d branches padded toward %.1f ps with %d buffers" \
    [llength $heads] $target $inserted]
  return $target
}

# Take the partitions' clock pins off the clock
# Left to the tree builder, they joined a tree rooted in the middle of the
# die and arrived 510 ps after the port, before the partitions' own 280 to
# 351 ps (top run K18). They get a trunk of their own instead.
proc detach_partition_clocks {port} {
  global partition_clock_latency
  set detached {}
  if {![info exists partition_clock_latency]} {
    return $detached
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $partition_clock_latency [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    lappend detached $iterm
  }
  return $detached
}

# Give the register tree a root buffer of its own at the pin
# Driven straight from the port, the top's root wires and trunk made
# 163 fF, with a 576 ps edge and 158 ps at the pin (run K18), and in the
# engine the port drove the register tree's root 105 um away (K51). The clock
# gates' feed root stays on the port beside it, because pads in front of a
# shared root delayed every gate with the registers (K24).
proc add_register_root {port} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set source [$block findNet $port]
  set box [[lindex [[lindex [$source getBTerms] 0] getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkport_root]
  set root_net [odb::dbNet_create $block clkport_root_net]
  $root_net setSigType CLOCK
  foreach iterm [$source getITerms] {
    if {[string match clkgate_root* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $source
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $root setPlacementStatus PLACED
}

# Clock trunk along the south channel
# One buffer for each partition stands in the south channel below its
# clock pin, and the buffers form a chain from the port, west to east, so
# that the partitions nearest the port are reached first and take the
# most padding. Each buffer drives its partition's pin and the next one.
proc build_partition_trunk {port pins} {
  global clock_root_buffer clock_trunk
  if {![llength $pins]} {
    return
  }
  set block [ord::get_db_block]

  # Hang each pin on the tap under it, when the regions built a trunk
  if {[info exists clock_trunk]} {
    set points {}
    foreach entry $clock_trunk {
      lappend points [lindex $entry 0]
    }
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set net [$block findNet [lindex [lindex $clock_trunk [nearest_point $x $points]] 2]]
      $iterm connect $net
    }
    puts "== clock: [llength $pins] partition clock pins tapped from the trunk"
    return
  }
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set placed {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set source [$block findNet $port]

  set index 0
  set offset [ord::microns_to_dbu 4.0]
  foreach entry $placed {
    lassign $entry iterm x y
    set buffer [odb::dbInst_create $block $master clktrunk_$index]
    set net [odb::dbNet_create $block clktrunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {$y - $offset}]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    set source $net
    incr index
  }
  puts "== clock: $index partition clock pins on a trunk of $index buffers"
}

# Write clock arrival and skew at every register and memory clock pin
proc report_clock_latency_summary {file} {
  report_clock_latency -digits 1 > $file
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
}

# Read the placed block at both timing corners
# Setup is repaired at SS and hold at SS and FF together.
puts "== clock: reading $level"
read_db $build_dir/3_place.odb
read_corners {SS FF}
read_flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Estimate clock wires on M5
# The platform's clock wire resistance is that of the thin layers, while
# the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# Take the memories off the clock
# The tree builder would give them a macro tree of their own, balanced
# apart from the flops. They are hung on the register tree afterwards.
set detached [detach_macro_clocks]
puts "== clock: [llength $detached] macro clock pins detached"
set partition_pins [detach_partition_clocks core_clk]
puts "== clock: [llength $partition_pins] partition clock pins detached"
puts "== clock: [remove_port_clock_buffers core_clk] placement buffers removed from the clock port"

# Split the register tree by region
set region_nets {}
if {[info exists clock_regions] && $clock_regions} {
  set region_nets [build_clock_regions core_clk $partition_pins]
  # Keep the other clocks' trees, which the net list would leave out
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getName] ne "core_clk"} {
        lappend region_nets [[$bterm getNet] getName]
      }
    }
  }
}

# Build the tree
puts "== clock: clock_tree_synthesis"
# Its wires are buffered every few tens of microns: left unbuffered, a
# 60 um branch of the lane's tree took 230 ps on its wire alone (run K10).
set tree_options {}
if {[llength $region_nets]} {
  set tree_options [list -clk_nets [join $region_nets " "]]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -distance_between_buffers $clock_buffer_distance -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  -dont_use_dummy_load {*}$tree_options
lassign [rehang_far_sinks $clock_sink_reach] moved added
puts "== clock: $moved sinks moved to a nearer leaf, $added leaves added"
if {[llength $region_nets]} {
  puts "== clock: [place_gate_feeds] gate feeds moved to their gates"
}

# Feed the clock gates near the root
puts "== clock: [remove_clock_delay_buffers] delay buffers removed"
if {![llength $region_nets]} {
  feed_clock_gates core_clk
}

# Hang each memory on the nearest leaf of its own branch
attach_macro_clocks $detached
if {[info exists clock_leaf_slew]} {
  puts "== clock: [size_clock_leaves $clock_leaf_slew] leaves sized up"
}
add_register_root core_clk
build_partition_trunk core_clk $partition_pins

# Keep the trunk at double spacing
# The kit's width table allows no double width on M4 to M7, so the trunk
# takes double spacing alone, which keeps its neighbours' coupling off it.
if {[info exists clock_trunk]} {
  create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  foreach entry $clock_trunk {
    assign_ndr -ndr clock_trunk -net [lindex $entry 1]
  }
  puts "== clock: [llength $clock_trunk] trunk nets at double spacing"
}
set_propagated_clock [all_clocks]
if {[info exists clock_pad_wire_layer]} {
  set_wire_rc -clock -layer $clock_pad_wire_layer
}
set clock_pad_count 0
if {[llength $partition_pins]} {
  # The top pads toward its latest branch in three passes, each measuring
  # the pads of the last: two passes at a nominal step overshot by up to
  # 350 ps there (run K18).
  foreach fraction {0.5 0.8 1.0} {
    pad_clock_branches core_clk {} $fraction
  }
} else {
  set target [pad_clock_branches core_clk]
  pad_clock_branches core_clk $target
}
set_propagated_clock [all_clocks]
repair_clock_nets

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_latency_summary $build_dir/reports/4_cts_latency.txt
report_stage 4_1_tree
write_db $build_dir/4_1_tree.odb

# Time the ports from the built tree
# The port budgets count from the mean clock arrival at the registers,
# which the constraints measure once the tree exists.
set ::clock_tree_built 1
read_flow_sdc

# Repair setup, then hold at both corners
# Flat timing of the levels together reads hold inside a partition a few
# picoseconds worse than the partition alone, so hold keeps a margin.
puts "== clock: repair_timing"
set masters [cell_masters]
repair_timing -setup -repair_tns 100 -max_passes 6
# Hold repair may stop at its buffer limit; what it leaves is reported
# with the stage.
if {![info exists clock_hold_buffer_percent]} {
  set clock_hold_buffer_percent 30
}
if {[info exists clock_hold_delay_cells]} {
  unset_dont_use [get_lib_cells $clock_hold_delay_cells]
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $clock_hold_buffer_percent} message]} {
  puts "== clock: hold repair stopped: $message"
}
legalize_after_repair $masters
optimize_mirroring
check_placement
global_connect
check_supplies
estimate_parasitics -placement
report_clock_latency_summary $build_dir/reports/4_cts_latency.txt
report_stage 4_cts
write_db $build_dir/4_cts.odb
puts "== clock: wrote $build_dir/4_cts.odb"
