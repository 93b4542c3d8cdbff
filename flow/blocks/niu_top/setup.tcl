# Top level settings

# Scan chains by clock
# Chains 0 to 19 belong to the partitions and pass straight to their pins.
set scan_chains {core_clk {20 21 22 23} cfg_clk {24}}

# End each chain at its clock branch nearest the scan output pin
set scan_end_near_pin 1

# Units kept as modules through synthesis
# Placement finds their cells by instance name, under u_tx1/ for example.
set kept_modules {
  niu_top_tx_buffer niu_top_tx_hold niu_top_tx_merge niu_top_inject
  niu_top_reg_port niu_top_registers niu_top_cfg_master
}

# Pins by edge
set pin_sides {
  north {core0_* core1_* core2_* core3_*}
  west {mesh_*}
  east {axi_*}
  south {reg_* core_clk cfg_clk core_rst_n cfg_rst_n scan_mode scan_en scan_in* scan_out*}
}

# Longest wire that placement repair leaves without a repeater, in um
# The core transmit ports stand on the north edge and their entries at
# the channels' south ends, about 145 um away. One input buffer drove
# each such wire and its four entry registers, and sign-off read up to
# 418.4 ps of slew at the entries' data pins at SS against 320 ps, 244
# pins in all (SO25 on D21), where the global route had read them within
# the route stage's margin.
set place_max_wire_length 100

# Pitch and offset of the M7 straps over the partitions, in um
# The drop analysis joins each partition's current to its M6 supply pins
# at their middle, and at 9.72 um lane 3's middle stood 1.55 um from the
# nearest strap, where about 2 mA a pin crossed 1.3 ohm/um of M6. Its node
# dropped 1.62% on VDD and the engine's 1.61% on VSS against the top's
# 1.5% (SO29 on D25). A twelfth of the lanes' 96.672 um pitch puts a strap
# pair over the middle of every lane and within 0.3 um of the engine's,
# and keeps every pair at least 2.2 um from each partition edge, clear of
# the drain chain pins where straps at 8.64 um left 55 spacing markers
# (run R42). On the floorplan, with the partitions' currents alone, the
# worst node falls from 13.1 to 9.7 mV on VDD and from 10.2 to 8.1 mV on
# VSS.
set top_strap_pitch 8.056
set top_strap_offset 3.256

# Clock arrival that the timing ECO keeps port registers within, in ps
# from the mean
# The detailed route left the mesh ejection bus registers 50 to 55 ps
# after the mean arrival at SS, past the 52 ps that port registers may
# stand from it (SO29 on D25), and the leading transmit entries of core 3
# stood 50.8 ps before it on D27 (SO31), past the 50 ps of the B0
# revision. The ECO moves their clock buffers toward 40 ps.
set eco_clock_goal 40

# Macro orientation
set macro_orientations {
  niu_lane {R0}
  niu_engine {R0}
}

# Unit regions
# A region's box takes its length from its units' cell area at this
# density, in the rows that the partitions' halo leaves free.
set unit_region_density 0.45

# Cells whose names begin with one of some prefixes
# A kept unit's cells are named u_tx1/ and so on, while only the registers
# of a flattened unit keep its name, as in u_eject.entry_data.
proc unit_cells {units} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach unit $units {
      if {[string match $unit* [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Room for the units' cells at the region density, in um2
proc unit_room {units} {
  global unit_region_density
  set area 0.0
  foreach inst [unit_cells $units] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [expr {$area / $unit_region_density}]
}

# Boxes of the transmit, mesh and register units
# Returns a list of {name units x0 y0 x1 y1} in um, the units given by
# instance name prefix. Only the port registers of the injection arbiter
# stand in its region, because its arbitration logic returns the pop to
# every transmit buffer and hold register in the same cycle, and at the
# west end that loop failed setup at placement.
proc unit_regions {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend parts [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set parts [lsort -real -index 0 $parts]
  set engine_box [[$block findInst u_engine] getBBox]
  set part_y0 [ord::dbu_to_microns [$engine_box yMin]]
  set part_y1 [ord::dbu_to_microns [$engine_box yMax]]

  # Merge stage in the south strip under each channel's mouth, buffer and
  # hold at the channel's south end
  # A merge stage in the channel sent its chain input and output down the
  # channel's last rows, 343 nets across 450 usable tracks (run T37).
  set regions {}
  set strip_y1 [expr {$part_y0 - $macro_halo}]
  foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] core {0 1 2 3} {
    set mouth_x0 [lindex $west 1]
    set mouth_x1 [lindex $east 0]
    set x0 [expr {$mouth_x0 + $macro_halo}]
    set x1 [expr {$mouth_x1 - $macro_halo}]
    if {$core < 3} {
      set middle [expr {($mouth_x0 + $mouth_x1) / 2.0}]
      set half [expr {[unit_room u_tx_merge$core/] / ($strip_y1 - $core_y0) / 2.0}]
      lappend regions [list merge$core u_tx_merge$core/ [expr {$middle - $half}] $core_y0 \
        [expr {$middle + $half}] $strip_y1]
    }
    set units [list u_tx$core/ u_tx_hold$core/]
    lappend regions [list transmit$core $units $x0 $part_y0 $x1 [expr {$part_y0 + [unit_room $units] / ($x1 - $x0)}]]
  }
  # Mesh units in the west channel, beside their ports
  set x1 [expr {[lindex $parts 0 0] - $macro_halo}]
  set inject_top [expr {$part_y0 + [unit_room u_inject/mesh_inj_] / ($x1 - $core_x0)}]
  lappend regions [list inject u_inject/mesh_inj_ $core_x0 $part_y0 $x1 $inject_top]
  lappend regions [list eject u_eject. $core_x0 $inject_top $x1 $part_y1]

  # Register units from the east end of the south strip, under the engine
  set y1 [expr {$part_y0 - $macro_halo}]
  set x1 $core_x1
  foreach name {port registers configuration} unit {u_reg_port/ u_registers/ u_cfg_master/} {
    set x0 [expr {$x1 - [unit_room $unit] / ($y1 - $core_y0)}]
    lappend regions [list $name $unit $x0 $core_y0 $x1 $y1]
    set x1 $x0
  }
  return $regions
}

# Move the units into their regions after global placement
# The floorplan holds the units' bit registers in their regions while
# global placement puts the logic around them, and they are released here.
# The cells of a merge stage, which has no registers, are spread over its
# region in their order in x and in y. A cell left outside its region
# moves to the nearest point of the region, and detailed placement
# legalizes it there. Global placement diverged with the units bound to
# regions (GPL-0304), and so bound, detailed placement found no room for
# some cells (DPL-0017).
proc block_place_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set units [[odb::dbStringProperty_find $region units] getValue]
    set box [lindex [$region getBoundaries] 0]
    set cells [unit_cells $units]
    set released {}
    foreach inst $cells {
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend released $inst
      }
    }
    set held [llength $released]

    # Spread a unit without registers
    if {!$held} {
      set count [llength $cells]
      set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 0]}]]
      set by_y [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1]}]]
      set rank_x {}
      foreach entry $by_x index [lsearch -all $by_x *] {
        dict set rank_x [lindex $entry 0] $index
      }
      foreach entry $by_y index [lsearch -all $by_y *] {
        set inst [lindex $entry 0]
        set x [expr {[$box xMin] + round(([$box getDX] - [[$inst getMaster] getWidth]) * ([dict get $rank_x $inst] + 0.5) / $count)}]
        set y [expr {[$box yMin] + round(([$box getDY] - [[$inst getMaster] getHeight]) * ($index + 0.5) / $count)}]
        $inst setLocation $x $y
      }
    }

    # Move the cells left outside to the region's edge
    set moved 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr moved
      }
    }

    puts [format "== place: region %-13s %4d cells, %4d registers released, %4d cells moved in" \
      [$region getName] [llength $cells] $held $moved]
  }
}
