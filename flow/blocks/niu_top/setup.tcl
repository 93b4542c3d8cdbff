# Top level settings

# Scan chains by clock
# Chains 0 to 19 belong to the partitions and pass straight to their pins.
set scan_chains {core_clk {20 21 22 23} cfg_clk {24}}

# Pins by edge
set pin_sides {
  north {core0_* core1_* core2_* core3_*}
  west {mesh_*}
  east {axi_*}
  south {reg_* core_clk cfg_clk core_rst_n cfg_rst_n scan_mode scan_en scan_in* scan_out*}
}

# Macro orientation
set macro_orientations {
  niu_lane {R0}
  niu_engine {R0}
}

# Transmit buffers in the channels
# Each core's transmit buffer has only nets to the north edge, so its
# cells can stand at the top of the channel east of the core's lane, where
# they leave the north strip's horizontal tracks to the ejection and
# transmit buses. Global placement diverges with placement regions here,
# or with the cells held in the channels beforehand (GPL-0305), so the
# cells are moved into rows by script after it, the four entries of a bit
# side by side, and held while an incremental placement settles the rest.
proc block_place_cells {} {
  global place_density
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set parts [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]]
  set parts [concat [lsearch -all -inline $parts u_lane*] u_engine]
  set moved {}
  foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] core {0 1 2 3} {
    set x0 [[[$block findInst $west] getBBox] xMax]
    set x1 [[[$block findInst $east] getBBox] xMin]
    set y [expr {[[[$block findInst $west] getBBox] yMax] - $row_height}]
    set cells {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match "u_tx${core}.*" $name]} continue
      if {[regexp {g_entry\[(\d+)\]\.data\[(\d+)\]} $name -> entry bit]} {
        lappend cells [list [expr {$bit * 4 + $entry}] $inst]
      } else {
        lappend cells [list -1 $inst]
      }
    }
    set taps {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAP* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
      }
    }
    set x [expr {$x0 + (($x1 - $x0) % $site_width) / 2}]
    foreach cell [lsort -integer -index 0 $cells] {
      set inst [lindex $cell 1]
      set width [[$inst getMaster] getWidth]
      while 1 {
        if {$x + $width > $x1} {
          set x [expr {$x0 + (($x1 - $x0) % $site_width) / 2}]
          set y [expr {$y - $row_height}]
        }
        set clash 0
        if {[dict exists $taps $y]} {
          foreach tap [dict get $taps $y] {
            lassign $tap tap_x0 tap_x1
            if {$x < $tap_x1 && $x + $width > $tap_x0} {
              set x $tap_x1
              set clash 1
            }
          }
        }
        if {!$clash} break
      }
      $inst setOrient [expr {(($y - [[$block getCoreArea] yMin]) / $row_height) % 2 ? "MX" : "R0"}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend moved $inst
      set x [expr {$x + $width}]
    }
    puts "== place: transmit buffer $core, [llength $cells] cells, in the channel east of $west"
  }
  global_placement -incremental -timing_driven -density $place_density
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
}
