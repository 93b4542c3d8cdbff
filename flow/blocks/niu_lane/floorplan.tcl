# Receive lane floorplan

# Outline
# The outline is fixed, because the top's floorplan is drawn around it. The
# floorplan stops if the cells at the starting utilization ask for more
# core width than the allowance.
set core_height [expr {$partition_height - 2 * $core_margin}]
set core_width [expr {$partition_width - 2 * $core_margin}]
set needed_width [partition_core_width $utilization $core_height]
puts [format "== floorplan: core %.3f um wide, %.3f um asked for at %.0f%%" \
  $core_width $needed_width [expr {100 * $utilization}]]
if {$needed_width > $core_width + $width_allowance} {
  error "the lane's cells need a core $needed_width um wide, more than the outline's $core_width um"
}
make_outline $partition_width $partition_height $core_margin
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
# rows on both sides stay wide enough for their own taps. The lower half is
# mirrored, so that each half's data pins face the side where the north
# pins of its bits stand. The upper half stands 4.32 um below the core's
# north edge, because the macros block M1 to M4 and the north pins' nets
# need the lower layers to cross the column.
set queue_width 8.36
set queue_height 28.0
set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $queue_width) / 2.0 / 0.054) * 0.054}]
set y [expr {$core_y1 - $queue_height - 4.32}]
foreach queue [lsort -decreasing [macros_of fakeregfile_64x64]] orientation {R0 MY} {
  put_macro $queue $x $y $orientation
  set y [expr {$y - $queue_height - 2 * $macro_halo}]
}

# Place the north pins in flit bit order
# Each bit's ejection input and receive output stand side by side, every
# third M5 track and clear of the M5 straps, between the bank stacks. The
# upper queue half's bits (127 to 64) lie west of the middle and the lower
# half's east of it, with the control pins between them.
set north_pins {}
foreach bit [lsort -integer -decreasing [lmap port [get_ports ej_flit*] {
    regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}}]] {
  if {$bit == 63} {
    foreach pattern {ej_valid ej_queue* ej_credit rx_valid rx_queue* rx_credit rx_credit_queue*} {
      lappend north_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
  }
  lappend north_pins "ej_flit\[$bit\]" "rx_flit\[$bit\]"
}
if {[llength $north_pins] != [llength [get_ports {ej_* rx_*}]]} {
  error "the north pin order names [llength $north_pins] of [llength [get_ports {ej_* rx_*}]] ports"
}

# Find the tracks
# A track is skipped within 0.1 um of an M5 strap pair, which is 0.312 um
# wide and starts 0.3 um inside the core.
set die_x1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set tracks {}
set x [expr {0.012 + 0.048 * round(($die_x1 / 2.0 - 21.5) / 0.048)}]
while {[llength $tracks] < [llength $north_pins]} {
  if {fmod($x - $core_margin - 0.2 + $strap_pitch, $strap_pitch) >= 0.512} {
    lappend tracks $x
    set x [expr {$x + 0.144}]
  } else {
    set x [expr {$x + 0.048}]
  }
}
foreach name $north_pins x $tracks {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_y1] \
    -pin_size {0.024 0.4} -force_to_die_boundary
}
puts [format "== floorplan: %d north pins from %.3f to %.3f um" [llength $north_pins] \
  [lindex $tracks 0] [lindex $tracks end]]

# Place the pins
place_chain_pins drain drain_in west
place_chain_pins drain drain_out east
place_chain_pins refill refill_in east
place_chain_pins refill refill_out west
place_clock_pin
constrain_edge_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks
