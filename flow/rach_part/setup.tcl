source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/late_paths.tcl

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
set final_setup_margin 5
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
# The drivers of the nets that report over the present slew limit
proc slew_drivers {} {
  set drivers {}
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
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}

# Each driver goes to SLVT, which keeps its footprint and wires.
proc swap_slew_drivers {} {
  set swapped 0
  foreach driver [slew_drivers] {
    set master [[$driver getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
      $driver swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      incr swapped
    }
  }
  puts "slew: $swapped drivers of nets over the slew limit swapped to SLVT"
}

# A buffer or inverter that is SLVT already goes to the smallest SLVT size of at least twice its drive.
# Any other driver is named and left. Returns the pairs of driver and new master, which the caller
# applies once the fillers are out and the incremental route has begun.
proc slew_upsizes {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      lappend masters [$master getName]
    }
  }
  set upsizes {}
  foreach driver [slew_drivers] {
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_SL$} $master -> kind drive]} {
      puts "slew: [$driver getName] ($master) left, no larger size of its kind"
      continue
    }
    set best ""
    set best_drive 0
    foreach name $masters {
      if {[regexp "^${kind}x(\\d+)f?_ASAP7_75t_SL\$" $name -> other] && $other >= 2 * $drive
          && ($best eq "" || $other < $best_drive || ($other == $best_drive && $name < $best))} {
        set best $name
        set best_drive $other
      }
    }
    if {$best eq ""} {
      puts "slew: [$driver getName] ($master) left, no larger size of its kind"
      continue
    }
    lappend upsizes [list $driver $best]
  }
  return $upsizes
}

# REROUTE
# Nets of new, resized or moved cells since the snapshot lose their wires and are routed again. The
# incremental route can stop with a few markers at the channel mouths: the nets that a marker names lose
# their wires and the router goes on from the rest, up to three more times.
proc reroute_touched {snapshot drc_report} {
  set block [ord::get_db_block]
  set touched [touched_nets $snapshot]
  puts "reroute: [llength $touched] nets changed and routed again"
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report
  for {set round 1} {$round <= 3} {incr round} {
    set names [lsort -unique [regexp -all -inline {net:\S+} [read_text $drc_report]]]
    set names [lmap name $names {string range $name 4 end}]
    if {[llength $names] == 0} {
      break
    }
    puts "reroute: round $round routes [llength $names] nets again: [join $names { }]"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report
  }
}
