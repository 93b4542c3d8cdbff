# Synthesis
yosys -import
source flow/lib/setup.tcl
source flow/blocks/$level/setup.tcl
set rtl_root $::env(RTL_ROOT)
set rtl_dirs $::env(RTL_DIRS)
set black_box_dirs $::env(BLACK_BOX_DIRS)
file mkdir $build_dir/reports

# Read cell and macro views as black boxes
puts "== synth: reading libraries and RTL"
set synth_liberty [cell_liberty SS $synth_vts]
foreach file [concat $synth_liberty $macro_libs] {
  read_liberty -lib $file
}

# Read the level's RTL
foreach dir $rtl_dirs {
  foreach file [lsort [glob $rtl_root/$dir/*.v]] {
    read_verilog -defer $file
  }
}

# Read partitions as black boxes
# The top sees only their ports, because it is placed on their abstracts.
foreach dir $black_box_dirs {
  foreach file [lsort [glob $rtl_root/$dir/*.v]] {
    read_verilog -lib $file
  }
}

# Elaborate, with the bank count from the command line when it is given
set parameter_args {}
if {[info exists ::env(STAGING_BANKS)] && $::env(STAGING_BANKS) ne "" && $level in {niu_lane niu_engine}} {
  set parameter_args [list -chparam STAGING_BANKS $::env(STAGING_BANKS)]
  puts "== synth: STAGING_BANKS = $::env(STAGING_BANKS)"
}
hierarchy -check -top $level {*}$parameter_args

# Keep the units that placement finds by instance name
# Every other module is flattened into the level.
if {![info exists kept_modules]} {
  set kept_modules {}
}
foreach module $kept_modules {
  select -assert-mod-count 1 $module
  setattr -mod -set keep_hierarchy 1 $module
}

# Flatten and optimize
puts "== synth: generic synthesis"
synth -top $level -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name registers after their signals
# Splitting the nets first gives every flop the name of its own bit, which
# keeps equivalence and scan stitching readable.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Reduce every register to a plain rising-edge flop
# Enables and synchronous resets become logic in front of D, so that every
# flop can take the kit's scan flop, which has neither.
dfflegalize -cell \$_DFF_P_ 01
select -assert-none t:\$_DFF_N* t:\$_DLATCH* t:\$_SR*

# Swap every flop for the scan flop
# OpenROAD's scan_replace crashes on this kit, so the swap is made here.
# The kit's scan flop has only QN, and the inverter folds into the logic.
set scan_map $build_dir/scan_flop.v
set handle [open $scan_map w]
puts $handle "module \\\$_DFF_P_ (input D, input C, output Q);"
puts $handle "  wire QN;"
puts $handle "  $scan_flop_cell _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));"
puts $handle "  assign Q = ~QN;"
puts $handle "endmodule"
close $handle
techmap -map $scan_map
simplemap
opt
setundef -zero

# Map logic for delay at the slow corner
puts "== synth: mapping logic"
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set abc_script $build_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898"
close $handle
set liberty_args {}
foreach file $synth_liberty {
  lappend liberty_args -liberty $file
}
abc -D $core_clk_period -script $abc_script -constr $abc_constraints \
  {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Read back the flops, clock gates and kept units of a module
proc scan_cells {module} {
  global build_dir kept_modules
  set types [list t:SDFH* t:ICG*]
  foreach kept $kept_modules {
    lappend types t:$kept
  }
  set dump_file $build_dir/reports/scan_cells.il
  yosys cd $module
  tee -q -o $dump_file dump {*}$types
  yosys cd ..
  set handle [open $dump_file]
  set dump_text [read $handle]
  close $handle
  file delete $dump_file
  set flops {}
  set gate_source {}
  set units {}
  foreach line [split $dump_text \n] {
    set line [string trim $line]
    if {[regexp {^cell \\(\S+) (\S+)$} $line -> type name]} {
      set cell_type $type
      regsub {^\\} $name {} cell_name
      set pins {}
    } elseif {[regexp {^connect \\(\S+) (.+)$} $line -> pin signal]} {
      # RTLIL writes a bit select as "\wire [3]", connect wants "wire[3]"
      regsub { \[} $signal {[} signal
      dict set pins $pin $signal
    } elseif {$line eq "end" && [info exists cell_type]} {
      if {[string match SDFH* $cell_type]} {
        dict set flops $cell_name $pins
      } elseif {[string match ICG* $cell_type]} {
        dict set gate_source [dict get $pins GCLK] [dict get $pins CLK]
      } else {
        dict set units $cell_name [list $cell_type $pins]
      }
      unset cell_type
    }
  }
  return [list $flops $gate_source $units]
}

# Trace a clock back through clock gates to a port of the module
proc clock_port {clock gate_source} {
  while {[dict exists $gate_source $clock]} {
    set clock [dict get $gate_source $clock]
  }
  return [string trimleft $clock \\]
}

# Whether a module has a wire of this name
proc has_wire {module name} {
  global build_dir
  set list_file $build_dir/reports/wire_query.txt
  tee -q -o $list_file select -list $module/w:$name
  set handle [open $list_file]
  set found [string length [string trim [read $handle]]]
  close $handle
  file delete $list_file
  return [expr {$found > 0}]
}

# Move a synchronizer's first stage off the end of a run of flops
# The crossing into it would not be observed at a scan output.
proc keep_sync_off_end {members} {
  global sync_first_stage
  if {[string match $sync_first_stage [lindex $members end]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  return $members
}

# Stitch each kept unit into one segment for each clock port
# A segment has ports of its own, named after the clock port with _scan_in
# and _scan_out, and the level's chains take it like a single flop.
puts "== synth: connecting scan enable and chains"
set segments {}
foreach module $kept_modules {
  lassign [scan_cells $module] flops gate_source
  if {![dict size $flops]} continue
  set by_clock {}
  dict for {name pins} $flops {
    dict lappend by_clock [clock_port [dict get $pins CLK] $gate_source] $name
  }
  set needs_enable [expr {![has_wire $module scan_en]}]
  yosys cd $module
  if {$needs_enable} {
    add -input scan_en 1
  }
  dict for {clock members} $by_clock {
    add -input ${clock}_scan_in 1
    add -output ${clock}_scan_out 1
    set previous ${clock}_scan_in
    foreach name [keep_sync_off_end [lsort -dictionary $members]] {
      connect -nomap -port $name SE scan_en
      connect -nomap -port $name SI $previous
      set previous [dict get $flops $name QN]
    }
    connect -nomap -set ${clock}_scan_out $previous
    dict set segments $module $clock [llength $members]
  }
  yosys cd ..
}

# Sort the level's flops and unit segments by clock domain
# A clock that comes out of a clock gate is traced back to the gate's input.
lassign [scan_cells $level] flops gate_source units
set domains {}
set flop_count 0
dict for {name pins} $flops {
  dict lappend domains [clock_port [dict get $pins CLK] $gate_source] [list $name 1 {}]
  incr flop_count
}
dict for {name unit} $units {
  lassign $unit type pins
  if {![dict exists $segments $type]} continue
  dict for {port length} [dict get $segments $type] {
    dict lappend domains [clock_port [dict get $pins $port] $gate_source] [list $name $length $port]
    incr flop_count $length
  }
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "flops clocked by $clock have no scan chain"
  }
}

# Stitch chains in name order
# Placement orders them again by location, so this first order only has
# to be complete. Chains are filled to an even share of the domain's flops.
yosys cd $level
set chain_report {}
dict for {clock indices} $scan_chains {
  set members [lsort -dictionary -index 0 [dict get $domains $clock]]
  set total 0
  foreach member $members {
    incr total [lindex $member 1]
  }
  set share [expr {double($total) / [llength $indices]}]
  set filled 0
  foreach index $indices position [lsearch -all $indices *] {
    set ports {}
    set length 0
    while {[llength $members] && ($index eq [lindex $indices end] || $filled + $length < $share * ($position + 1))} {
      lassign [lindex $members 0] name size port
      dict set ports $name $port
      incr length $size
      set members [lrange $members 1 end]
    }
    incr filled $length
    set previous "scan_in\[$index\]"
    foreach name [keep_sync_off_end [dict keys $ports]] {
      set port [dict get $ports $name]
      if {$port eq ""} {
        connect -nomap -port $name SE scan_en
        connect -nomap -port $name SI $previous
        set previous [dict get $flops $name QN]
        continue
      }
      if {![dict exists [lindex [dict get $units $name] 1] scan_en]} {
        connect -nomap -port $name scan_en scan_en
      }
      connect -nomap -port $name ${port}_scan_in $previous
      set previous ${name}_${port}_scan_out
      add -wire $previous 1
      connect -nomap -port $name ${port}_scan_out $previous
    }
    connect -nomap -set "scan_out\[$index\]" $previous
    lappend chain_report [format "chain %2d  %-8s %5d flops" $index $clock $length]
  }
}
yosys cd ..
set handle [open $build_dir/reports/synth_scan.txt w]
puts $handle [join $chain_report \n]
close $handle
puts "== synth: $flop_count scan flops in [llength $chain_report] chains"

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}[list $tie_high_cell H] -locell {*}[list $tie_low_cell L]
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Check and report
tee -o $build_dir/reports/synth_check.txt check -mapped
select -assert-none t:\$* t:\$scopeinfo %d
set stat_args $liberty_args
foreach file $macro_libs {
  lappend stat_args -liberty $file
}
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "== synth: wrote $build_dir/1_synth.v"
