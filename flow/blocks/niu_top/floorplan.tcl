# Top level floorplan

# Size the die from the partitions
# The row of four lanes and the engine sets the width. The die is closed
# to 2:1 with a strip on the north and south sides, each a whole number of
# rows within 12 um, and what is left of the width is shared out between
# the six side channels.
set block [ord::get_db_block]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "niu_lane" ? [$inst getName] : [continue]}
}]]
set engine u_engine
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set engine_master [[$block findInst $engine] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set part_height [ord::dbu_to_microns [$lane_master getHeight]]
set strip [expr {$core_margin + floor(($strip_width - $core_margin) / $row_height + 1e-9) * $row_height}]
set die_height [expr {$part_height + 2 * $strip}]
set die_width [expr {2 * $die_height}]
set channel [expr {($die_width - 4 * $lane_width - $engine_width) / 6.0}]
set channel [expr {floor($channel / 0.054) * 0.054}]
puts [format "== floorplan: die %.3f x %.3f um, lanes %.3f um, engine %.3f um, channels %.3f um" \
  $die_width $die_height $lane_width $engine_width $channel]
if {$channel > $channel_limit || $channel < 0} {
  error "side channels of $channel um break the $channel_limit um limit"
}
make_outline $die_width $die_height $core_margin

# Place the partitions in one row, lane 0 at the west
# Each partition stands on a row boundary of the top, so that the rows in
# the strips and channels line up with it.
set y $strip
set x [expr {$core_margin + round(($channel - $core_margin) / 0.054) * 0.054}]
foreach part [concat $lanes $engine] {
  put_macro $part $x $y R0
  set width [ord::dbu_to_microns [[[$block findInst $part] getMaster] getWidth]]
  set x [expr {$x + $width + $channel}]
}

# Clock pin at the southwest corner
place_pin -pin_name core_clk -layer $pin_layer_vertical -location {2.0 0} \
  -pin_size {0.024 0.4} -force_to_die_boundary

# Core ports above their lanes, in core order
# Each core's ports are kept in one group over the lane that serves it.
foreach lane $lanes core {0 1 2 3} {
  set box [[$block findInst $lane] getBBox]
  set names [lmap port [get_ports core${core}_*] {get_full_name $port}]
  set_io_pin_constraint -region top:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]] \
    -pin_names [lsort -dictionary $names]
}
constrain_edge_pins {south east west}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 1 -min_distance_in_tracks
