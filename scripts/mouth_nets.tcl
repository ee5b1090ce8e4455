proc fail {message} {
  puts "ERROR mouth nets: $message"
  exit 1
}

# INPUTS
set def_file [expr {[info exists ::env(MOUTH_DEF)] ? $::env(MOUTH_DEF) : ""}]
if {$def_file eq "" || ![file readable $def_file]} {
  fail "cannot read DEF '$def_file' (set MOUTH_DEF)"
}
set macro_master fakeram_256x128
set mouth_band 6.48
set detour_limit 50.0
set worst_count 10

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef
if {[catch {read_def $def_file} message]} {
  fail "read_def: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM PIN EDGES
# Each SRAM's signal pins must all touch its west or its east edge. An SRAM turned any other way
# opens no channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set west 0
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    } else {
      incr other
    }
  }
  set edge none
  if {$other == 0 && $west > 0 && $east == 0} {
    set edge west
  } elseif {$other == 0 && $east > 0 && $west == 0} {
    set edge east
  }
  lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $edge [$inst getName]]
}
if {[llength $srams] == 0} {
  fail "no instance of $macro_master in $def_file"
}
set srams [lsort -integer -index 0 $srams]

# CHANNELS AND MOUTHS
# A channel lies between an SRAM with its pins east and the next SRAM with its pins west. Its
# region runs from the foot of the pair up through the band above the row.
set band [expr {round($mouth_band * $dbu)}]
set regions {}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  lassign $left left_x1 left_y1 left_x2 left_y2 left_edge
  lassign $right right_x1 right_y1 right_x2 right_y2 right_edge
  if {$left_edge eq "east" && $right_edge eq "west"} {
    set foot [expr {min($left_y1, $right_y1)}]
    set top [expr {max($left_y2, $right_y2) + $band}]
    lappend regions [list $left_x2 $foot $right_x1 $top]
  }
}
if {[llength $regions] == 0} {
  fail "no pair of facing SRAM pin edges among [llength $srams] SRAMs"
}
foreach region $regions {
  lassign $region x1 y1 x2 y2
  puts [format "channel and mouth: (%.3f %.3f) to (%.3f %.3f) um, %.2f um wide" \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
    [expr {$y2 / double($dbu)}] [expr {($x2 - $x1) / double($dbu)}]]
}

# NETS AT THE MOUTHS
# A pin counts when its shape touches a region, so the SRAM pins on the channel edge count too.
set decoder [odb::dbWireDecoder]
set measured {}
set unrouted {}
set single 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes {}
  set inside 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes $box
    if {$inside} {
      continue
    }
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    incr single
    continue
  }

  # Half-perimeter of the pin centers
  set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0}}]
  set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0}}]
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]

  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    lappend unrouted [$net getName]
    continue
  }

  # Routed length is the sum of the path segments. The Tcl binding of dbWire getLength hands back a
  # pointer, not a number, so the wire is decoded here. Vias and patches add no length.
  $decoder begin $wire
  set length 0
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [$decoder getPoint]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $point
    }
  }
  set routed [expr {$length / double($dbu)}]
  lappend measured [list [$net getName] $routed $hpwl [expr {$routed - $hpwl}]]
}

if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets at the mouths have no routed wire, first [lindex $unrouted 0]"
}
if {[llength $measured] == 0} {
  fail "no routed signal net has a pin in a channel or mouth"
}

# REPORT
set routed_total 0.0
set hpwl_total 0.0
set detoured 0
foreach entry $measured {
  lassign $entry name routed hpwl excess
  set routed_total [expr {$routed_total + $routed}]
  set hpwl_total [expr {$hpwl_total + $hpwl}]
  if {$excess > $detour_limit} {
    incr detoured
  }
}
puts [format "layout:                     %s" $def_file]
set die [$block getDieArea]
puts [format "die:                        %.3f x %.3f um" \
  [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
puts [format "nets at the mouths:         %d (%d with one pin left out)" [llength $measured] $single]
puts [format "routed length:              %.1f um" $routed_total]
puts [format "half-perimeter length:      %.1f um" $hpwl_total]
puts [format "routed / half-perimeter:    %.3f" [expr {$routed_total / $hpwl_total}]]
puts [format "nets over by more than %.0f um: %d" $detour_limit $detoured]
puts "worst nets by routed length over half-perimeter:"
puts [format "  %-40s %10s %10s %10s" net "routed um" "hpwl um" "over um"]
foreach entry [lrange [lsort -real -decreasing -index 3 $measured] 0 [expr {$worst_count - 1}]] {
  lassign $entry name routed hpwl excess
  puts [format "  %-40s %10.1f %10.1f %10.1f" $name $routed $hpwl $excess]
}
