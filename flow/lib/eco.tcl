# Timing ECO on the routed block

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl

# Read the routed block with every threshold voltage
# The ECO only swaps cells between threshold voltages. Every flavor of a
# cell has the same footprint and pins, so the routed wires stay valid and
# no net is routed again. A round that inserted buffers needed a detailed
# route of the whole block, which stopped with a segmentation fault (X1).
puts "== eco: reading $level"
read_db $build_dir/5_route.odb
foreach file [cell_lefs SLVT] {
  read_lef $file
}
read_corners {SS FF} $eco_vts
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Time the routed wires
# The kit's extraction rules have one corner, so both corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_routed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_3_routed.spef
}
# The constraints pick their port reference once the parasitics are in.
set ::clock_tree_built 1
read_flow_sdc
report_stage 5_3_routed

# Note every cell's master
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# Note the clock network below each buffer
# Each buffer and clock gate below the clock port is noted with the
# registers that it clocks, whether a partition's clock pin lies below it,
# and the buffer or gate that drives it.
proc walk_clock_net {net parent} {
  set registers {}
  set partition 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set partition 1
      continue
    }
    switch -glob -- [$master getName] {
      SDFH* {
        lappend registers [$inst getName]
        continue
      }
      ICG* {
        set output [$inst findITerm GCLK]
      }
      BUF* {
        set output [$inst findITerm Y]
      }
      default {
        continue
      }
    }
    if {[$output getNet] eq "NULL"} continue
    lassign [walk_clock_net [$output getNet] [$inst getName]] below below_partition
    dict set ::clock_below [$inst getName] [list $below $below_partition $parent]
    lappend registers {*}$below
    set partition [expr {$partition || $below_partition}]
  }
  return [list $registers $partition]
}
set ::clock_below {}
walk_clock_net [[$block findBTerm core_clk] getNet] ""

# Clock arrival of each register less the mean, in ps at SS
proc register_lateness {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means SS]
  set lateness {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set lateness [$inst getName] [sta::time_sta_ui [expr {[dict get $corners SS] - $mean}]]
  }
  return $lateness
}

# Give a cell the next faster threshold
proc speed_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_R$} $master {_L} faster] && ![regsub {_L$} $master {_SL} faster]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$faster] 0]
  return 1
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Take back a pass of clock swaps that cost hold or too much setup
# Setup may fall as far as the setup swaps below can recover, which took
# the top from -29.2 ps to +2.4 ps at 1000 ps (run X37) and from -70.9 ps
# to +0.4 ps (run X43).
set eco_clock_setup_floor -80
proc keep_clock_pass {swapped slacks} {
  lassign $slacks setup hold
  lassign [worst_slacks] new_setup new_hold
  set floor [expr {min($setup, $::eco_clock_setup_floor)}]
  if {$new_setup < $floor || ($new_hold < 0 && $new_hold < $hold)} {
    foreach {inst master} $swapped {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    }
    puts [format "== eco: taken back, setup %.1f ps and hold %.1f ps" $new_setup $new_hold]
    return 0
  }
  puts [format "== eco: kept, setup %.1f ps and hold %.1f ps" $new_setup $new_hold]
  return 1
}

# Speed the capture clock of failing hold paths
# A port register whose input misses hold has no data cell left to slow
# when its input buffer is already at the slowest threshold. Its clock
# leaf and the buffer above the leaf take the next faster threshold.
# These clock swaps come before the global router starts, because nets of
# clock buffers swapped after it took its estimates, and setup read
# -1854 ps.
set hold_leaves {}
foreach corner {SS FF} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 1000 -endpoint_path_count 1] {
    set register [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    foreach level {leaf parent} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![dict exists $::clock_below [$inst getName]]} break
      if {[lindex [dict get $::clock_below [$inst getName]] 1]} break
      if {![string match BUF* [[$inst getMaster] getName]]} break
      dict set hold_leaves [$inst getName] $inst
      set net [[$inst findITerm A] getNet]
    }
  }
}
if {[dict size $hold_leaves]} {
  set slacks [worst_slacks]
  set swapped {}
  foreach inst [dict values $hold_leaves] {
    set master [$inst getMaster]
    if {[speed_cell $inst]} {
      lappend swapped $inst $master
    }
  }
  puts "== eco: [expr {[llength $swapped] / 2}] capture clock buffers of hold misses sped up"
  if {[llength $swapped]} {
    keep_clock_pass $swapped $slacks
  }
}

# Move the clock of registers far from the mean
# The port budgets count from the mean clock arrival, and a port register
# may stand at most 5% of the period from it. A clock buffer whose
# registers stand on average later than the goal, and none of them before
# the mean, takes the next faster threshold, and one whose registers stand
# on average earlier than the goal, none of them after the mean, the next
# slower one. It goes one level of the tree a pass, from the top down.
# Buffers with a partition's clock pin below keep their threshold, because
# the partition's registers count from that pin.
proc slow_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_SL$} $master {_L} slower] && ![regsub {_L$} $master {_R} slower]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$slower] 0]
  return 1
}

proc move_clock_branches {side goal passes} {
  set block [ord::get_db_block]
  set final [expr {$side eq "late" ? "_SL" : "_R"}]
  foreach pass [lrange {1 2 3 4 5 6 7 8} 0 [expr {$passes - 1}]] {
    set lateness [register_lateness]
    set far {}
    dict for {name entry} $::clock_below {
      lassign $entry registers partition parent
      if {$partition || ![llength $registers]} continue
      set values {}
      foreach register $registers {
        if {[dict exists $lateness $register]} {
          lappend values [dict get $lateness $register]
        }
      }
      if {![llength $values]} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$side eq "late" && [tcl::mathfunc::min {*}$values] >= 0 && $mean > $goal} {
        dict set far $name $parent
      }
      if {$side eq "early" && [tcl::mathfunc::max {*}$values] <= 0 && $mean < -$goal} {
        dict set far $name $parent
      }
    }
    set slacks [worst_slacks]
    set swapped {}
    dict for {name parent} $far {
      set inst [$block findInst $name]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      # Take the topmost buffer of each branch that can still move
      set above $parent
      set blocked 0
      while {$above ne ""} {
        set master [[$block findInst $above] getMaster]
        if {[dict exists $far $above] && ![string match ICG* [$master getName]] &&
            ![string match *$final [$master getName]]} {
          set blocked 1
          break
        }
        set above [lindex [dict get $::clock_below $above] 2]
      }
      if {$blocked} continue
      set master [$inst getMaster]
      set moved [expr {$side eq "late" ? [speed_cell $inst] : [slow_cell $inst]}]
      if {$moved} {
        lappend swapped $inst $master
      }
    }
    puts "== eco: pass $pass, [expr {[llength $swapped] / 2}] clock buffers of $side registers moved"
    if {![llength $swapped] || ![keep_clock_pass $swapped $slacks]} break
  }
}

if {[info exists eco_clock_goal]} {
  move_clock_branches late $eco_clock_goal 6
  move_clock_branches early $eco_clock_goal 6
}

# Start the global router
# The resizer reports each swapped cell to the global router, which stops
# with a segmentation fault when it has not been started.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $min_routing_layer 0.5
global_route -start_incremental


# Slow the cells on failing hold paths
# A cell on a path that misses hold at SS or FF takes the next slower threshold
# when its setup slack at SS keeps the reserve. Clock gates, memories and
# the capturing register are left alone, and so are the drivers that the
# slew swaps sped up.
proc swap_hold_paths {reserve} {
  set candidates {}
  set paths {}
  foreach corner {SS FF} {
    lappend paths {*}[find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 5000 -endpoint_path_count 1]
  }
  foreach path $paths {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne ""} {
        dict set candidates [get_full_name $inst] $inst
      }
    }
  }

  # Swap only after the paths are read, since a swap invalidates them
  set swapped 0
  foreach inst [dict values $candidates] {
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    if {[dict exists $::sped_up [get_full_name $inst]]} continue
    if {![regsub {_SL$} $master {_L} slower] && ![regsub {_L$} $master {_R} slower]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack < $reserve} continue
    replace_cell $inst [lindex [get_lib_cells */$slower] 0]
    incr swapped
  }
  return $swapped
}

# Speed the drivers of slow pins
# A driver whose load pin's slew is over the limit takes the next faster
# threshold, which sharpens its edge by a sixth to a fifth, when its hold
# slack at FF keeps the reserve. Clock pins have their own limit, read
# here at SS, where a clock edge is about a fifteenth slower than at TT.
# Slew that a swap cannot mend needs new buffers and a route of their
# nets, which this stage does not do.
proc swap_slow_drivers {pins limit reserve} {
  set candidates {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $limit} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set candidates [get_full_name $inst] $inst
    }
  }
  set swapped 0
  foreach inst [dict values $candidates] {
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    if {![regsub {_R$} $master {_L} faster] && ![regsub {_L$} $master {_SL} faster]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    if {$slack < $reserve} continue
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    dict set ::sped_up [get_full_name $inst] 1
    incr swapped
  }
  return $swapped
}

# Data pins keep a margin under the kit's 320 ps. Clock pins keep 60 ps
# at SS, which reads about 56 ps at TT, where sign-off holds them to 60 ps.
puts "== eco: slew swaps"
set eco_slew_limit 300
set eco_clock_slew_limit 60
set eco_slew_hold_reserve 10
set sped_up {}
set data_pins [get_pins -hierarchical -filter "direction == input"]
set clock_pins [get_pins -hierarchical */CLK]
foreach pass {1 2} {
  set data_swapped [swap_slow_drivers $data_pins $eco_slew_limit $eco_slew_hold_reserve]
  set clock_swapped [swap_slow_drivers $clock_pins $eco_clock_slew_limit $eco_slew_hold_reserve]
  puts "== eco: pass $pass, $data_swapped data and $clock_swapped clock drivers sped up"
  if {$data_swapped + $clock_swapped == 0} break
}

# Speed the cells on failing setup paths
puts "== eco: setup swaps"
repair_timing -setup -sequence vt_swap -repair_tns 100 -max_passes 10

# A slower threshold adds about a tenth to a cell's delay, so 40 ps of
# setup slack covers any cell on these short paths.
set setup_reserve 40
puts "== eco: hold swaps"
foreach pass {1 2 3} {
  set swapped [swap_hold_paths $setup_reserve]
  puts "== eco: pass $pass, $swapped cells slowed"
  if {$swapped == 0} break
}

# Keep every cell's size
# The threshold move sometimes takes a larger drive as well (INVx1 to
# INVx2 in run X4), which would move pins under the wires. Such a cell
# gets its old size at the new threshold.
set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth]} {
    regexp {_([A-Z]+)$} [$new getName] -> tag
    regsub {_[A-Z]+$} [$old getName] _$tag name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [$master getWidth] != [$old getWidth]} {
      set master $old
    }
    $inst swapMaster $master
    incr resized
  }
  if {[dict get $before [$inst getName]] ne [$inst getMaster]} {
    incr swapped
  }
}
puts "== eco: $swapped cells swapped, $resized of them kept at their size"
report_stage 5_3_eco
set slvt_limit 22.0
set figures [design_figures]
if {[dict get $figures slvt_share] > $slvt_limit} {
  error [format "SLVT share %.1f%% breaks the %.0f%% limit" [dict get $figures slvt_share] $slvt_limit]
}

# Apply the swaps to a second copy of the routed block
# In the first copy the global router has taken up the wires of every net
# on a swapped cell (run X3: 212 nets of the lane without parasitics
# at the final stage). A database read apart from the router keeps them.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/5_route.odb
foreach file [cell_lefs SLVT] {
  odb::read_lef $routed $file
}
set routed_block [[$routed getChip] getBlock]
proc routed_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getMaster]} continue
  set copy [$routed_block findInst [$inst getName]]
  set routed_before [routed_pins $copy]
  $copy swapMaster [$routed findMaster [[$inst getMaster] getName]]
  if {[routed_pins $copy] != $routed_before} {
    error "[$inst getName] lost a wire in the swap"
  }
}
odb::write_db $routed $build_dir/5_3_eco.odb
puts "== eco: wrote $build_dir/5_3_eco.odb"
