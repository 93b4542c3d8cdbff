# B0 timing ECO, round 1

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/blocks/$level/setup.tcl
source eco/common.tcl
set start_db $::env(B0_START)
set round_dir $::env(B0_ROUND_DIR)
file mkdir $round_dir/reports

# Read the start database at SS and FF
puts "== b0 round 1: reading $start_db"
read_db $start_db
read_b0_corners {SS FF}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time the routed wires
extract_b0 $round_dir/1_start.spef {SS FF}
read_b0_sdc
set before [b0_figures start]
set handle [open $round_dir/reports/1_start.dict w]
puts $handle $before
close $handle
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $round_dir/reports/1_start_setup.txt
report_checks -path_delay min -corner FF -group_path_count 10 -format end -digits 1 > $round_dir/reports/1_start_hold.txt

# Take out the fill
remove_fillers

# Start the global router
# The resizer reports every change to the global router, which stops with
# a segmentation fault when it has not been started. It also takes up the
# wires of the nets that it is told of, so the edits are copied to a
# second database read apart from it (see below).
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $min_routing_layer 0.5
global_route -start_incremental
set masters [cell_masters]

# Speed the failing setup paths by threshold swaps
# A swap keeps each cell's footprint and pins, so no wire is taken up. A
# round that also sized and buffered had its changed nets and 664 of their
# neighbours routed again, which took setup at 1000 ps from +0.4 ps to
# -33.1 ps and hold from -4.4 ps to -30.1 ps (run B1). Hold is not
# repaired here, because it does not depend on the period and the base
# meets it.
puts "== b0 round 1: setup swaps"
repair_timing -setup -setup_margin $b0_setup_margin -sequence vt_swap -match_cell_footprint \
  -repair_tns 100 -max_passes 10

# Give back the swaps that broke hold
# A faster threshold on a cell that also lies on a short path can take
# that path below zero at FF: 3 endpoints at -6.5 ps on the lane (run B4).
# Such a cell gets its base threshold back.
foreach pass {1 2 3} {
  set undo {}
  foreach path [find_timing_paths -path_delay min -corner FF -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      set name [$db_inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [$db_inst getMaster]} {
        dict set undo $name $inst
      }
    }
  }
  if {![dict size $undo]} break
  dict for {name inst} $undo {
    replace_cell $inst [lindex [get_lib_cells */[[dict get $masters $name] getName]] 0]
  }
  puts "== b0 round 1: pass $pass, [dict size $undo] swaps given back for hold"
}

# Keep every cell's drive
# A swap that also takes another drive changes the cell's footprint, so
# its nets are routed again and the block is read back from DEF, which
# loses the top's module hierarchy (run B11). Such a cell gets its old
# drive at its new threshold.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new || [footprint [$old getName]] eq [footprint [$new getName]]} continue
  regexp {_([A-Z]+)$} [$new getName] -> tag
  regsub {_[A-Z]+$} [$old getName] _$tag same_drive
  set master [[ord::get_db] findMaster $same_drive]
  if {$master eq "NULL"} {
    set master $old
  }
  $inst swapMaster $master
  incr kept
}
puts "== b0 round 1: $kept drive changes given back"
b0_figures edited

# Keep every cell where it stands
# A threshold swap keeps the cell's width, so no cell needs legalizing. On
# the lane, legalizing the swapped cells moved 92 of them, and their nets
# and 881 neighbours would have been routed again (run B4).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[[dict get $masters $name] getWidth] != [[$inst getMaster] getWidth]} {
    error "$name changed width in a round of threshold swaps"
  }
}

# Count this round's changes against the start
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set counts [count_changes $start_block $block]
puts [format "== b0 round 1: %d cells added, %d threshold swaps, %d drive changes, %d moved, %d removed" \
  [dict get $counts added] [dict get $counts threshold] [dict get $counts drive] [dict get $counts moved] \
  [dict get $counts removed]]

# Copy the edits to the start database
# Cells, nets and connections are matched by name. A net keeps its wires
# when its pins neither changed nor moved. A threshold swap keeps the
# footprint and pins, so it keeps the wires as well.
puts "== b0 round 1: copying the edits to the start database"
foreach net [$block getNets] {
  if {[$start_block findNet [$net getName]] eq "NULL"} {
    odb::dbNet_create $start_block [$net getName]
  }
}
set rewired {}
foreach inst [$start_block getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} continue
  if {![is_physical [$inst getMaster]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set rewired [[$iterm getNet] getName] 1
      }
    }
  }
  odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$start findMaster [[$inst getMaster] getName]]
  set copy [$start_block findInst $name]
  set moved 0
  if {$copy eq "NULL"} {
    set copy [odb::dbInst_create $start_block $master $name]
    set moved 1
  } elseif {[$copy getMaster] ne $master} {
    if {[footprint [[$copy getMaster] getName]] ne [footprint [$master getName]]} {
      set moved 1
    }
    $copy swapMaster $master
  }
  if {[$copy getLocation] ne [$inst getLocation] || [$copy getOrient] ne [$inst getOrient]} {
    $copy setOrient [$inst getOrient]
    $copy setLocation {*}[$inst getLocation]
    set moved 1
  }
  if {[$copy getPlacementStatus] ne [$inst getPlacementStatus]} {
    $copy setPlacementStatus [$inst getPlacementStatus]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set other [$copy findITerm [[$iterm getMTerm] getName]]
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set old [$other getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$name ne $old_name} {
      if {$old_name ne ""} {
        dict set rewired $old_name 1
        $other disconnect
      }
      if {$name ne ""} {
        dict set rewired $name 1
        $other connect [$start_block findNet $name]
      }
    } elseif {$moved && $name ne ""} {
      dict set rewired $name 1
    }
  }
}
foreach port [$block getBTerms] {
  set copy [$start_block findBTerm [$port getName]]
  set name [[$port getNet] getName]
  if {[[$copy getNet] getName] ne $name} {
    dict set rewired [[$copy getNet] getName] 1
    dict set rewired $name 1
    $copy connect [$start_block findNet $name]
  }
}

# Take up the wires of the changed nets
set unrouted 0
foreach net [$start_block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {![dict exists $rewired [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr unrouted
}
set held 0
foreach net [$start_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr held
  }
}
puts "== b0 round 1: $unrouted nets to route, $held keep their wires"

# Write the edited database and its DEF for the router
odb::write_db $start $round_dir/1_edit.odb
odb::write_def $start_block $round_dir/1_edit.def
puts "== b0 round 1: wrote $round_dir/1_edit.odb"

# Judge the round's share early
# The finishing step judges the revision as a whole against the base.
set share [expr {100.0 * [dict get $counts touched] / max(1, [dict get $counts base])}]
puts [format "== b0 round 1: %d of %d cells touched (%.2f%%, limit %.1f%%)" \
  [dict get $counts touched] [dict get $counts base] $share $b0_share_limit]
if {$share > $b0_share_limit} {
  error [format "round 1 touched %.2f%% of the cells, over the %.1f%% limit" $share $b0_share_limit]
}
