# Clock branches: search, arrival and padding

# Nets at the bottom of the tree that the builder made below one net
proc clock_leaves {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set below 1
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$out getNet]]
      }
    }
  }
  if {!$below} {
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [list $net]
      }
    }
  }
  return $leaves
}

# Count register clock pins below a net
proc clock_sinks_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        incr count [clock_sinks_below $out]
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Clock port that drives a net, through buffers and clock gates
proc clock_source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean clock arrival at the registers below a net, in ps
proc branch_mean_arrival {net} {
  set sum 0.0
  set count 0
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Registers that an input port feeds through buffers alone
proc port_input_registers {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# Share of a branch's registers that input ports feed
proc branch_port_share {net registers} {
  set count 0
  set fed 0
  foreach leaf [clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      incr count
      if {[dict exists $registers [$inst getName]]} {
        incr fed
      }
    }
  }
  return [expr {$count ? double($fed) / $count : 0.0}]
}

# Put one buffer in front of a clock pin
# The buffer is made in the database directly, because the resizer's
# insert_buffer stops on its own parasitics after a legalization.
proc add_clock_pad {iterm {prefix clkpad_} {master_name ""} {sig_type CLOCK}} {
  global clock_pad_buffer
  set block [ord::get_db_block]
  if {$master_name eq ""} {
    set master_name $clock_pad_buffer
  }
  set master [[ord::get_db] findMaster $master_name]
  set name $prefix$::clock_pad_count
  incr ::clock_pad_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $sig_type
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Head pin, mean arrival and lead of every branch below a clock port
# Each clock gate and the ungated register tree form one branch, and at
# the top each leaf of the register tree and each partition clock pin
# too. Returns a list of {pin arrival lead} in ps.
proc clock_branch_heads {port} {
  global partition_clock_latency clock_port_register_lead
  set block [ord::get_db_block]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_source_port $clock_net] ne $port} continue
    set branch_net [[$inst findITerm GCLK] getNet]
    lappend heads [list [$inst getName]/CLK [branch_mean_arrival $branch_net] [$branch_net getName]]
  }
  set register_root ""
  set most 0
  foreach iterm [[$block findNet $port] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set count [clock_sinks_below [[$inst findITerm Y] getNet]]
    if {$count > $most} {
      set most $count
      set register_root $inst
    }
  }
  if {$register_root eq ""} {
    error "no register tree below $port"
  }
  set branch_net [[$register_root findITerm Y] getNet]
  if {[info exists partition_clock_latency]} {
    # Take each leaf of the top's register tree on its own
    # The top's ungated registers are few and spread over the whole die,
    # so their tree alone spread them over 333.5 to 742.9 ps at SS while
    # every gated branch stayed within 100 ps (run K26).
    foreach leaf [clock_leaves $branch_net] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf_buffer [$driver getInst]
      lappend heads [list [$leaf_buffer getName]/A [branch_mean_arrival $leaf] [$leaf getName]]
    }
  } else {
    lappend heads [list [$register_root getName]/A [branch_mean_arrival $branch_net] [$branch_net getName]]
  }

  # Count a partition's own latency into its clock pin's arrival
  if {[info exists partition_clock_latency]} {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $partition_clock_latency $master]} continue
      set pin [$inst getName]/core_clk
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      lappend heads [list $pin [expr {$arrival + [dict get $partition_clock_latency $master]}] ""]
    }
  }

  # Lead the branches of the input ports' registers
  # An input arrives with a minimum delay of 0 at the mean clock arrival,
  # so a port register clocked at the mean misses hold by its hold time,
  # the uncertainty and the derates, and took about 6,650 hold buffers at
  # the top (run K27). Clocked early, it meets hold with the setup slack
  # that the port budget leaves. A leading branch sets no target.
  set registers {}
  if {[info exists clock_port_register_lead]} {
    set registers [port_input_registers]
  }
  set result {}
  foreach head $heads {
    lassign $head pin arrival net_name
    set lead 0.0
    if {[info exists clock_port_register_lead]} {
      if {$net_name ne "" && [branch_port_share [$block findNet $net_name] $registers] >= 0.5} {
        set lead $clock_port_register_lead
      }
      foreach pattern [expr {[info exists ::clock_lead_branches] ? $::clock_lead_branches : {}}] {
        if {[string match $pattern $pin]} {
          set lead $clock_port_register_lead
        }
      }
    }
    lappend result [list $pin $arrival $lead]
  }
  return $result
}

# Pad the early branches of a routed block
# Each branch that stands a whole pad step or more before the latest
# branch, less its lead, gets that many pads at its head, rounded to the
# nearest step. The pads are legalized with every other cell held.
proc pad_routed_branches {port} {
  global clock_pad_step
  set block [ord::get_db_block]
  set heads [clock_branch_heads $port]
  set latest 0.0
  foreach head $heads {
    lassign $head pin arrival lead
    if {$lead == 0} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set ::clock_pad_count 0
  set added {}
  foreach head $heads {
    lassign $head pin arrival lead
    set steps [expr {int(round(($latest - $lead - $arrival) / $clock_pad_step))}]
    if {$steps <= 0} continue
    puts [format "== reroute: branch %-48s %7.1f ps, lead %.0f ps, %d pads" $pin $arrival $lead $steps]
    set iterm [$block findITerm $pin]
    for {set pad 0} {$pad < $steps} {incr pad} {
      set buffer [add_clock_pad $iterm clkpad_routed_]
      lappend added [list $buffer [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  puts [format "== reroute: %d branches padded toward %.1f ps with %d buffers" \
    [llength $heads] $latest [llength $added]]
  if {![llength $added]} {
    return {}
  }
  return [legalize_pin_buffers $added]
}

# Legalize buffers added to a routed block, with every other cell held
# Takes a list of {buffer head_instance head_pin} and returns each buffer
# as {name master x y orient head_instance head_pin signal_type}. A routed
# block must not move its other cells, so a buffer that finds no room
# stops the stage.
proc legalize_pin_buffers {added} {
  set block [ord::get_db_block]
  set new {}
  foreach entry $added {
    dict set new [[lindex $entry 0] getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch detailed_placement message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "added buffers found no room: $message"
  }
  set buffers {}
  foreach entry $added {
    lassign $entry buffer head_instance head_pin
    lassign [$buffer getLocation] x y
    set sig_type [[[$buffer findITerm Y] getNet] getSigType]
    lappend buffers [list [$buffer getName] [[$buffer getMaster] getName] $x $y [$buffer getOrient] \
      $head_instance $head_pin $sig_type]
  }
  return $buffers
}

# Make the same buffers in another copy of the block
# Returns the nets that lost or gained a pin, which are routed again.
proc copy_pin_buffers {buffers block} {
  set nets {}
  foreach entry $buffers {
    lassign $entry name master_name x y orient head_instance head_pin sig_type
    set master [[[$block getChip] getDb] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType $sig_type
    set iterm [[$block findInst $head_instance] findITerm $head_pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $net
    dict set nets [$old_net getName] 1
    dict set nets [$net getName] 1
  }
  return [dict keys $nets]
}
