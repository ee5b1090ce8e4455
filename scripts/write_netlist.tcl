set input $::env(NETLIST_DB)

# A DEF input needs NETLIST_LEFS, the technology LEF first and then the cell and macro LEFs
if {[file extension $input] eq ".def"} {
  foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

# Cells without signal pins (taps, fill and decaps) carry no logic and are left out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "netlist: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
