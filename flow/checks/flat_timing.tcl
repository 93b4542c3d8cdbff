# Flat timing across the levels

source flow/lib/setup.tcl
source flow/lib/checks.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set instances {u_lane0 u_lane1 u_lane2 u_lane3 u_engine}
set groups [concat $instances top]
set latency_limit 600.0
set skew_limit 100.0
set unannotated_limit 10
set failures {}
set started [clock seconds]

proc progress {message} {
  puts [format "flat timing: %4d s, %s" [expr {[clock seconds] - $::started}] $message]
}

proc stop {message} {
  puts "FAIL $message"
  puts "flat timing: FAIL, stopped before every figure was judged"
  exit 1
}

proc judge {name passed text} {
  global failures
  if {$passed} {
    puts [format "PASS %-22s %s" $name $text]
  } else {
    puts [format "FAIL %-22s %s" $name $text]
    lappend failures $name
  }
}

proc input_file {variable default} {
  set file [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  if {![file readable $file]} {
    stop "missing input $file ($variable)"
  }
  return $file
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Check the inputs
if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF, not '$corner'"
}
puts "flat timing: niu_top at $corner"
set netlists [dict create]
foreach {name level} {TOP niu_top LANE niu_lane ENGINE niu_engine} {
  dict set netlists $level [input_file FLAT_NETLIST_$name build/$level/6_final.v]
}
if {!$no_spef} {
  set spef_file [input_file FLAT_SPEF build/niu_top/flat_timing/niu_top_$corner.spef]
}
set sdc_file constraints/niu_top.func.sdc
if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) eq "b0"} {
  set sdc_file constraints/niu_top_b0.func.sdc
}
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" && $::env(FLAT_SDC) ne $sdc_file} {
  set sdc_file [input_file FLAT_SDC $sdc_file]
  lappend development "constraints from $sdc_file"
}
if {$no_spef} {
  lappend development "no parasitics read (FLAT_NO_SPEF=1)"
}
if {[info exists development]} {
  set development [join $development ", "]
  puts "******** DEVELOPMENT RUN: $development ********"
  puts "******** The figures below are not sign-off figures, and the run will fail. ********"
}

# Read the kit at one corner
# SLVT is read as well, since the tree and the ECO rounds may place it.
set vts [lsort -unique [concat $place_vts SLVT]]
foreach file [concat [cell_liberty $corner $vts] $macro_libs] {
  if {![file readable $file]} {
    stop "missing Liberty $file"
  }
  read_liberty $file
}

# Link the top through both partitions
foreach level {niu_lane niu_engine niu_top} {
  progress "reading [dict get $netlists $level]"
  read_verilog [dict get $netlists $level]
}
if {[catch {link_design niu_top} message]} {
  stop "link: $message"
}

# Allow only physical cells without a timing view
# Taps, fill and decaps have no Liberty, so they link as black boxes.
set physical 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set cell_name [[$inst cell] name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $inst] ($cell_name)"
  }
}
progress "[sta::network_leaf_instance_count] leaf instances, $physical physical cells without timing"
if {[llength $unlinked]} {
  stop "link: [llength $unlinked] instances without a timing view, first [lrange $unlinked 0 4]"
}
foreach inst $instances {
  if {[llength [get_cells -quiet $inst]] != 1 || [llength [get_cells -quiet $inst/*]] == 0} {
    stop "link: $inst is missing or empty"
  }
}

# Read the flat parasitics
# The levels' files are joined into one SPEF beforehand, so that a net
# across a partition pin is one network from its driver to the loads on
# both sides, and nothing rests on how the timer attaches a file read
# with -path to the net above it.
if {!$no_spef} {
  progress "reading $spef_file"
  read_spef $spef_file
}

# Read the functional constraints with the tree built
# They come after the parasitics, since the port budgets count from the
# register nearest the mean clock arrival that they pick when read. The
# flow's build target of 1000 ps is dropped first, so that each revision
# is timed at its own period (1041.6 ps for the base).
set ::clock_tree_built 1
unset -nocomplain ::core_clk_period
progress "reading $sdc_file"
if {[catch {read_sdc_strict $sdc_file} message]} {
  stop "constraints: $message"
}
set_propagated_clock [all_clocks]
progress "constraints read, core_clk period [format %.1f [get_property [get_clocks core_clk] period]] ps"

# Derate the typical-only memories
# The partitions' constraints give every macro 10% instead of the 5% on
# cells, and the top's give none, because the top has no memory of its own.
foreach master $macro_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Count the nets left without parasitics
# A driver without a load, such as a spare tie or a port that drives no
# logic, has no wire to extract and is left out of the count.
set unannotated {}
set loadless 0
if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    stop "parasitic annotation report unreadable"
  }
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
    set loads 0
    if {$net ne "NULL"} {
      set others [$net connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
          incr loads
        }
      }
      $others finish
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr loadless
    }
  }
  progress "[llength $unannotated] loaded drivers without parasitics, $loadless without loads left out"
  foreach name [lrange $unannotated 0 19] {
    puts "  unannotated $name"
  }
}

# Time the whole design
progress "timing"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Group a pin by its partition
proc group_of {name} {
  if {[regexp {^(u_lane[0-3]|u_engine)/} $name -> inst]} {
    return $inst
  }
  return top
}

# Check the wire behind every partition pin
# A load that the driver's network does not reach gets no wire delay, so
# a zero delay marks a side of the boundary that is missing from the SPEF.
progress "checking the nets across the partition pins"
set boundary_inputs 0
set boundary_outputs 0
set boundary_nets [dict create]
foreach pin [get_pins -of_objects [get_cells $instances]] {
  # Skip pins left open at the top, such as lane 0's refill chain outputs
  set net [lindex [get_nets -quiet -of_objects $pin] 0]
  if {$net eq "" || $net eq "NULL"} continue
  set net [$net highest_connected_net]
  if {$net eq "NULL"} continue
  if {[get_property $pin direction] eq "output"} {
    incr boundary_outputs
  } else {
    incr boundary_inputs
  }
  dict set boundary_nets [get_full_name $net] $net
}
set crossing_loads 0
set reached 0
set unreached {}
dict for {name net} $boundary_nets {
  set drivers {}
  set others [$net connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend drivers $other
    }
  }
  $others finish
  foreach driver $drivers {
    set edges [[lindex [$driver vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set load [$edge to_pin]
      set delay 0.0
      foreach arc [$edge timing_arcs] {
        foreach value [$edge arc_delays $arc] {
          set delay [expr {max($delay, $value)}]
        }
      }
      if {$delay > 0.0} {
        incr reached
      } else {
        lappend unreached "[get_full_name $driver] -> [get_full_name $load]"
      }
      if {[group_of [get_full_name $driver]] ne [group_of [get_full_name $load]]} {
        incr crossing_loads
      }
    }
    $edges finish
  }
}
progress "[dict size $boundary_nets] nets on $boundary_outputs partition output and $boundary_inputs input pins,\
  $reached loads reached from their driver ($crossing_loads across a partition pin), [llength $unreached] not"
foreach entry [lrange $unreached 0 9] {
  puts "  no wire $entry"
}

# Collect the worst slack of every endpoint
progress [format "setup wns %.1f ps, hold wns %.1f ps, collecting endpoint slacks" $setup_wns $hold_wns]
foreach group $groups {
  foreach figure {setup_wns setup_tns hold_wns hold_tns} {
    dict set by_group $group $figure 0.0
  }
  dict set by_group $group endpoints 0
}
foreach pin [sta::endpoints] {
  set group [group_of [get_full_name $pin]]
  set vertex [lindex [$pin vertices] 0]
  set timed 0
  foreach {side check} {max setup min hold} {
    set path [sta::vertex_worst_slack_path $vertex $side]
    if {$path eq "NULL"} continue
    set slack [$path slack]
    if {$slack > 1.0} continue
    set timed 1
    dict set by_group $group ${check}_wns [expr {min([dict get $by_group $group ${check}_wns], $slack)}]
    if {$slack < 0} {
      dict set by_group $group ${check}_tns [expr {[dict get $by_group $group ${check}_tns] + $slack}]
    }
  }
  dict set by_group $group endpoints [expr {[dict get $by_group $group endpoints] + $timed}]
}

# Collect every flop and memory clock pin
# The timer takes only one clock pin of a two-port memory as a register
# clock, so the memories' pins are found from their Liberty instead.
progress "collecting clock arrivals"
set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    lappend clock_pins $pin
  }
}
set flop_pins [llength $clock_pins]
foreach master $macro_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
}
set macro_pins [expr {[llength $clock_pins] - $flop_pins}]

# Find the latest core_clk arrival at each pin
# Every flop and memory here captures on the rising edge at its pin. The
# arrival counts from the clock edge at the source, so an inverted branch
# reads its true insertion rather than half a period more.
set arrivals {}
set unclocked {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set clocked 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
    set clocked 1
    if {$clock ne "core_clk"} continue
    if {$kind ne "prop"} {
      stop "core_clk is ideal at $name"
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest ne ""} {
    lappend arrivals [list $latest $name]
  } elseif {!$clocked} {
    lappend unclocked $name
  }
}
progress "$flop_pins flop and $macro_pins memory clock pins, [llength $arrivals] on core_clk,\
  [llength $unclocked] without a clock"

# Sum up the arrivals by partition
foreach group $groups {
  dict set by_group $group pins 0
}
foreach entry [lsort -real -index 0 $arrivals] {
  lassign $entry time name
  set group [group_of $name]
  if {[dict get $by_group $group pins] == 0} {
    dict set by_group $group earliest $time
    dict set by_group $group earliest_pin $name
  }
  dict set by_group $group latest $time
  dict set by_group $group latest_pin $name
  dict set by_group $group pins [expr {[dict get $by_group $group pins] + 1}]
}

# Print the figures by partition
puts ""
puts [format "%-9s %9s %12s %9s %12s %9s %8s %8s %8s  %s" instance "setup ps" "setup tns" \
  "hold ps" "hold tns" endpoints "pins" "latest" "spread" "latest pin"]
foreach group $groups {
  set figures [dict get $by_group $group]
  if {[dict get $figures pins]} {
    set latest [ps [dict get $figures latest]]
    set spread [ps [expr {[dict get $figures latest] - [dict get $figures earliest]}]]
    set latest_pin [dict get $figures latest_pin]
  } else {
    lassign {- - -} latest spread latest_pin
  }
  puts [format "%-9s %9s %12s %9s %12s %9d %8d %8s %8s  %s" $group \
    [ps [dict get $figures setup_wns]] [ps [dict get $figures setup_tns]] \
    [ps [dict get $figures hold_wns]] [ps [dict get $figures hold_tns]] \
    [dict get $figures endpoints] [dict get $figures pins] $latest $spread $latest_pin]
}
puts ""

# Judge every figure
set sorted [lsort -real -index 0 $arrivals]
set empty {}
foreach group $groups {
  if {[dict get $by_group $group pins] == 0 || [dict get $by_group $group endpoints] == 0} {
    lappend empty $group
  }
}
judge inputs [expr {!$no_spef && ![info exists development]}] \
  [expr {[info exists development] ? "development run, $development" : "netlists and parasitics of every level"}]
judge annotation [expr {!$no_spef && [llength $unannotated] <= $unannotated_limit}] \
  [expr {$no_spef ? "no parasitics read" :
    "[llength $unannotated] loaded drivers without parasitics (limit $unannotated_limit)"}]
judge coverage [expr {![llength $empty] && ![llength $unclocked] && $macro_pins > 0}] \
  "[llength $arrivals] core_clk pins, $macro_pins memory pins, [llength $unclocked] unclocked,\
  [expr {[llength $empty] ? "no pins or endpoints in [join $empty {, }]" : "every instance timed"}]"
judge boundary [expr {!$no_spef && $reached > 0 && ![llength $unreached]}] \
  [expr {$no_spef ? "no parasitics read" :
    "$reached loads on [dict size $boundary_nets] nets across partition pins have wire from their driver,\
    [llength $unreached] have none"}]
judge setup [expr {$setup_wns >= 0}] [format "wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
judge hold [expr {$hold_wns >= 0}] [format "wns %.1f ps, tns %.1f ps" $hold_wns $hold_tns]
if {[llength $sorted]} {
  lassign [lindex $sorted end] latest latest_pin
  lassign [lindex $sorted 0] earliest earliest_pin
  set spread [expr {$latest - $earliest}]
  judge "clock insertion" [expr {[ps $latest] <= $latency_limit}] \
    "latest [ps $latest] ps at $latest_pin (limit $latency_limit)"
  judge "clock skew" [expr {[ps $spread] <= $skew_limit}] \
    "spread [ps $spread] ps, earliest [ps $earliest] ps at $earliest_pin (limit $skew_limit)"
} else {
  judge "clock insertion" 0 "no core_clk arrival found"
  judge "clock skew" 0 "no core_clk arrival found"
}

if {[llength $failures]} {
  puts "flat timing: FAIL at $corner ([join $failures {, }])"
  exit 1
}
puts "flat timing: PASS at $corner"
exit 0
