# Clock reroute ECO on the routed block: which nets to route again

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clock_branches.tcl
source flow/blocks/$level/setup.tcl
source flow/blocks/$level/clock.tcl

# Clock pins over this slew at TT have their net routed again, in ps
# Sign-off allows 60 ps at TT. The lane's detailed route (R33) took one
# leaf net with five loads within 20 um of its driver round a detour up
# to M6, with 30.3 fF of wire and 181 ps of slew at its far pins, and
# another along M2 and M3 to 83 ps; routed again alone, they read 13 ps
# and 34 ps.
if {![info exists reroute_clock_slew]} {
  set reroute_clock_slew 58
}
set work_dir $build_dir/reroute
file delete -force $work_dir
file mkdir $work_dir/reports $work_dir/logs

# Time the timing ECO's block at every corner on its extracted wires
puts "== reroute: reading $level"
read_db $build_dir/5_3_eco.odb
foreach file [cell_lefs SLVT] {
  read_lef $file
}
read_corners {SS TT FF} $eco_vts
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/5_5_start.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $work_dir/5_5_start.spef
}
set ::clock_tree_built 1
read_flow_sdc

# Find the clock nets that drive a register or macro clock pin over the
# slew
set nets {}
set pins 0
set worst 0.0
set scenes [list [sta::find_scene TT]]
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 2])}]
    }
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $reroute_clock_slew} continue
  incr pins
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set nets [$net getName] 1
}
set handle [open $work_dir/reports/5_5_nets.txt w]
puts $handle "clock pins over $reroute_clock_slew ps at TT: $pins, worst [format %.1f $worst] ps"
foreach name [dict keys $nets] {
  puts $handle $name
}
close $handle
puts "== reroute: $pins clock pins over $reroute_clock_slew ps at TT (worst [format %.1f $worst] ps) on [dict size $nets] nets"

# Pad the early clock branches on their routed arrivals
# The tree pads its branches on estimated wires, which read the trunk's
# far end slow: on the top's D21 the east channel's branches came up to
# 88 ps before the latest once routed. A block that asks for it gets pads
# here by the same rule as in the tree, on the extracted wires, and the
# nets at the padded pins are routed again below.
set pads {}
if {[info exists reroute_clock_balance] && $reroute_clock_balance} {
  set pads [pad_routed_branches core_clk]
}

# Delay the data of registers that miss hold on the extracted wires
# A block that sets a margin here gets a delay cell for each register
# data pin whose hold slack at SS or FF is under it, while the pin's setup
# slack keeps the reserve, in up to three passes. A pin driven by a buffer
# has the cell in front of that buffer, so that one cell serves every
# load of the buffer: a cell at each of the four entry registers of one
# transmit port bit left the other three on a net whose extracted wire
# the new cell had dropped, and they missed in turn (run X35). The new
# cells' own wires are not yet extracted, and the final stage times them.
if {[info exists reroute_hold_margin]} {
  set ::clock_pad_count 0
  foreach pass {1 2 3} {
    # Read every endpoint before any other query or new cell, either of
    # which invalidates the paths
    set pins {}
    foreach corner {SS FF} {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $reroute_hold_margin \
        -group_path_count 2000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
      }
    }
    set heads {}
    foreach pin $pins {
      if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      if {[get_property $pin slack_max] < $reroute_hold_setup_reserve} continue
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
      }
      dict set heads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
    set added {}
    foreach iterm [dict values $heads] {
      set buffer [add_clock_pad $iterm holdcell_ $reroute_hold_cell SIGNAL]
      lappend added [list $buffer [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    puts "== reroute: hold pass $pass, [llength $added] delay cells"
    if {![llength $added]} break
    lappend pads {*}[legalize_pin_buffers $added]
  }
}

# Pass a block with nothing to route on unchanged
if {![dict size $nets] && ![llength $pads]} {
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_5_reroute.odb
  puts "== reroute: no net to route again, wrote $build_dir/5_5_reroute.odb as read"
  exit
}

# Take up those nets' wires in a copy read apart
# Extraction drops the router's patches from the database it reads, so the
# edits go to a second copy of the timing ECO's database.
set copy [odb::dbDatabase_create]
odb::read_db $copy $build_dir/5_3_eco.odb
set block [[$copy getChip] getBlock]
foreach name [copy_pin_buffers $pads $block] {
  dict set nets $name 1
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
odb::write_db $copy $work_dir/1_edit.odb
odb::write_def $block $work_dir/1_edit.def
set handle [open $work_dir/1_nets.txt w]
puts $handle [join [dict keys $nets] \n]
close $handle
puts "== reroute: wrote $work_dir/1_edit.def with [llength $pads] added cells and [dict size $nets] nets to route"
