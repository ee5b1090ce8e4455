source [file dirname [info script]]/../common/setup.tcl

set design rach_part
set sdc_file $::env(SDC_FILE)

# Placement and its repairs look at the slow corner alone; the tree and routing add the fast one.
set place_corners {SS}
set signoff_corners {SS FF}

# ROUTING LAYERS
set min_layer M2
set max_layer M5

# TIMING MARGINS
set hold_margin 10
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_reserve 30
# Percent of each slew limit that the repairs on global routes and in the ECO keep in hand.
set route_slew_margin 20

# PORT HOLD PADDING
# The neighbour add runs from the energy inputs through full adders to the output register, whose
# short sum and long carry paths meet at the same flop. Padding at the flop costs the carry path, so
# inputs that still miss hold after repair get delay cells right behind the port, where only paths
# that start at that bit are slowed. A port is padded only while its paths keep setup_reserve, which is
# more than one delay cell takes at the slow corner.
proc pad_input_hold {ports buffer_cell margin setup_reserve {rounds 4}} {
  set padded 0
  foreach port [get_ports $ports] {
    for {set round 0} {$round < $rounds} {incr round} {
      set hold_path [find_timing_paths -from $port -path_delay min]
      if {$hold_path eq "" || [get_property $hold_path slack] >= $margin} {
        break
      }
      set setup_path [find_timing_paths -from $port -path_delay max]
      if {$setup_path ne "" && [get_property $setup_path slack] < $setup_reserve} {
        puts "hold: [get_full_name $port] left, setup slack [get_property $setup_path slack]"
        break
      }
      set net [get_nets -of_objects $port]
      insert_buffer -net [get_full_name $net] -buffer_cell $buffer_cell -buffer_name hold_port -net_name hold_port_net
      incr padded
    }
  }
  puts "hold: $padded delay cells behind input ports"
  return $padded
}

# SLEW DRIVERS
# The driver of every net that reports over the slew limit goes to SLVT, which keeps its footprint and wires.
proc swap_slew_drivers {} {
  set swapped 0
  set text [command_text report_check_types -max_slew -violators]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
        $driver swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        incr swapped
      }
    }
  }
  puts "slew: $swapped drivers of nets over the slew limit swapped to SLVT"
}
