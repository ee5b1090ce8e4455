# SCAN INSERTION
# The kit's scan flop SDFH has only QN, like the DFFHQN that synthesis maps to, so the swap keeps the
# polarity of every register and the chains invert from one flop to the next.

proc flop_scan_master {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_name [flop_scan_master [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  add_async_scan_muxes $enable_net
  return $swapped
}

# ASYNCHRONOUS-CLEAR REGISTERS
# The kit's scan flop has no asynchronous reset, so a register with one (DFFASRHQN) keeps its cell and gets a
# scan multiplexer in front of D: an AO22 that takes scan_in when scan_en is high and D when it is low. The
# multiplexer is named after its register (scan_mux_REGISTER, so that no pattern for the register's name
# matches it), so the stitching finds it, and is kept from the timing repairs, so the chains stay traceable. In shift mode scan_mode takes every reset from its pin, which the tester
# holds high, so these registers shift like the others.
set async_scan_pattern {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$}
set scan_mux_master AO22x1_ASAP7_75t_R
set scan_enable_inverter INVx2_ASAP7_75t_R

proc scan_mux_name {flop_name} {
  return "scan_mux_${flop_name}"
}

proc add_async_scan_muxes {enable_net} {
  global async_scan_pattern scan_mux_master scan_enable_inverter
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $async_scan_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    return 0
  }
  set inverted_net [odb::dbNet_create $block scan_en_n]
  set inverter [odb::dbInst_create $block [$db findMaster $scan_enable_inverter] scan_en_inverter]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $inverted_net
  set mux_master [$db findMaster $scan_mux_master]
  foreach flop $flops {
    set name [$flop getName]
    set d_iterm [$flop findITerm D]
    set d_net [$d_iterm getNet]
    set mux_net [odb::dbNet_create $block "${name}_scan_d"]
    set mux [odb::dbInst_create $block $mux_master [scan_mux_name $name]]
    [$mux findITerm A1] connect $enable_net
    [$mux findITerm B1] connect $inverted_net
    if {$d_net ne "NULL"} {
      $d_iterm disconnect
      [$mux findITerm B2] connect $d_net
    }
    [$mux findITerm Y] connect $mux_net
    $d_iterm connect $mux_net
    $mux setDoNotTouch 1
  }
  puts "scan: [llength $flops] asynchronous-clear registers get scan multiplexers"
  return [llength $flops]
}

# A kept multiplexer takes its scan input only with its protection lifted for the connection
proc connect_scan_input {block flop net} {
  set iterm [scan_input_iterm $block $flop]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# The chain's way into a register: SI of a scan flop, or A2 of the multiplexer of an asynchronous-clear one.
# Any other register is no chain member.
proc scan_input_iterm {block flop} {
  global async_scan_pattern
  set master [[$flop getMaster] getName]
  if {[string match SDFH* $master]} {
    return [$flop findITerm SI]
  }
  if {[regexp $async_scan_pattern $master]} {
    set mux [$block findInst [scan_mux_name [$flop getName]]]
    if {$mux ne "NULL"} {
      return [$mux findITerm A2]
    }
  }
  return NULL
}

# CHAIN STITCHING
# Flops are ordered along a snake of horizontal bands and the snake is cut into equal chains, so each
# chain covers one stretch of the core. A synchronizer's first stage never ends a chain.

proc scan_order_key {inst band_dbu} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_dbu}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  return [list $band $x]
}

proc scan_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_input_iterm $block $inst] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# The flops fill chains first_chain and up, on the ports scan_in[N] and scan_out[N]
proc stitch_scan_chains {flops first_chain chain_count {band_um 10.0}} {
  set block [ord::get_db_block]
  set band_dbu [expr {int($band_um * [$block getDbUnitsPerMicron])}]
  set keyed [lmap inst $flops {list {*}[scan_order_key $inst $band_dbu] $inst}]
  set flops [lmap entry [lsort -command compare_scan_keys $keyed] {lindex $entry 2}]

  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]

    # A first synchronizer stage at the end swaps places with the flop before it
    set tail [lindex $members end]
    if {[llength $members] > 1 && [string match *stage1* [$tail getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set port [expr {$first_chain + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach flop $members {
      connect_scan_input $block $flop $previous
      set previous [flop_output_net $block $flop]
    }
    connect_scan_out $block "scan_out\[$port\]" $previous
    lappend lengths [llength $members]
  }
  puts "scan: $total flops in chains of [join $lengths {, }] from chain $first_chain on"
}

proc compare_scan_keys {a b} {
  set order [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$order == 0} {
    set order [expr {[lindex $a 1] - [lindex $b 1]}]
  }
  return [expr {$order < 0 ? -1 : ($order > 0 ? 1 : 0)}]
}

proc flop_output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# The scan output port takes over the last flop's net. The cells that held the port low (a tie cell, and the
# buffers or inverters that synthesis put behind it) drive nothing once the port leaves, so they are removed
# with their nets, from the port back to the tie.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      break
    }
    if {![[lindex $iterms 0] isOutputSignal]} {
      break
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc connect_scan_out {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old_net
  }
  if {[llength [$net getBTerms]] > 0} {
    error "scan: net [$net getName] already drives a port"
  }
  $bterm connect $net
}
