# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the cell grid
# Partitions end on M6, whose straps become their supply pins. The top adds
# M7 straps that land on those pins and on its own M6 straps in the
# channels.
set grid_pin_layer [expr {$level eq "niu_top" ? "M7" : "M6"}]
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top straps over the partitions
# M6 to M7 vias need a wider cut pitch than pdngen's default to meet the
# kit's via spacing.
if {$level eq "niu_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $top_strap_pitch -offset $top_strap_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Memory macros
# Their supply pins are M4 bars. The core's M5 straps at 5.4 um cross a
# two-port macro only once or twice for each net, so the macro grid adds
# M5 straps every 1.08 um over the memories.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in $macro_masters} {
    lappend memory_masters [$master getName]
  }
}
if {[llength $memory_masters]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [lsort -unique $memory_masters] -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# Partition blocks at the top
# Their M6 supply pins are joined from the top's M7 straps. The top's own
# straps below M7 stop 1 um short of each partition's west edge: ending
# 0.16 um from the engine's west edge, the channel's M6 straps stood on the
# tracks of the engine's chain pins, and the router left 43 spacing markers
# and shorts there (run R27). On the east edges they still reach the
# partition: kept 1 um away there too, the east channel's M6 straps lost
# the VSS strap with its feed points, 0.3 um east of the engine, and its
# cells dropped 9.3% on VSS (sign-off of D20).
if {$level eq "niu_top"} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {niu_lane niu_engine} -halo {1.0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
