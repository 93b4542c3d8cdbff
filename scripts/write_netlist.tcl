# Netlist for simulation

read_db $::env(NETLIST_DB)

# Leave out cells without signal pins
# Tap and filler cells have no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_OUT)
puts "netlist: [[ord::get_db_block] getName] written without [join [dict keys $physical] {, }]"
