# Receive lane floorplan

# Size the outline from the cell area
set core_height [expr {$partition_height - 2 * $core_margin}]
set core_width [partition_core_width $utilization $core_height]
make_outline [expr {$core_width + 2 * $core_margin}] $partition_height $core_margin
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Stack the staging banks on the west and east edges
# Half the banks go to each side, the first of a stack flush with the south
# edge and the second flush with the north edge.
set banks [macros_of fakeram_256x128]
set per_side [expr {([llength $banks] + 1) / 2}]
set bank_width 16.72
set bank_height 84.0
foreach bank $banks index [lsearch -all $banks *] {
  set side [expr {$index < $per_side ? "west" : "east"}]
  set level_in_stack [expr {$index % $per_side}]
  set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $bank_width}]
  set y [expr {$level_in_stack == 0 ? $core_y0 : $core_y1 - $bank_height}]
  put_macro $bank $x $y [expr {$side eq "west" ? "MY" : "R0"}]
}

# Stack the ejection queue halves at the north end of the column
# They stand one above the other in the middle of the column, so that the
# rows on both sides stay wide enough for their own taps. The upper half
# stands 4.32 um below the core's north edge, because the macros block M1
# to M4 and the ingress nets from the north pins above them then had only
# M6 to cross the column: 153 overflowed edges there (run G88), none with
# the gap (G90).
set queue_width 8.36
set queue_height 28.0
set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $queue_width) / 2.0 / 0.054) * 0.054}]
set y [expr {$core_y1 - $queue_height - 4.32}]
foreach queue [lsort -decreasing [macros_of fakeregfile_64x64]] {
  put_macro $queue $x $y R0
  set y [expr {$y - $queue_height - 2 * $macro_halo}]
}

# Place the pins
place_chain_pins drain drain_in west
place_chain_pins drain drain_out east
place_chain_pins refill refill_in east
place_chain_pins refill refill_out west
place_clock_pin
constrain_edge_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks
