# RESULTS
set failures 0
set passes 0

proc report_item {ok item figure} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS  %-26s %s" $item $figure]
  } else {
    incr failures
    puts [format "FAIL  %-26s %s" $item $figure]
  }
}

proc finish {} {
  global failures passes
  puts "floorplan check: $passes passed, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

# An item whose code throws fails with the message, so an unreadable section never passes.
proc run_item {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item 0 $item "cannot be checked: [lindex [split $message \n] 0]"
  }
}

# Lists of names print their first few entries only
proc some {names {count 4}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "... ([llength $names] in all)"
  }
  return [join $shown ", "]
}

# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting CHECK_LEVEL ""]
set def_file [setting CHECK_DEF ""]
set extra_lefs [setting CHECK_LEFS ""]
set scan_stage [setting CHECK_SCAN stitched]
set flow_root [setting CHECK_FLOW flow]

if {$level ni {rach_part rach_top}} {
  report_item 0 inputs "CHECK_LEVEL must be rach_part or rach_top, not '$level'"
  finish
}
if {$scan_stage ni {stitched unstitched}} {
  report_item 0 inputs "CHECK_SCAN must be stitched or unstitched, not '$scan_stage'"
  finish
}
if {![info exists ::env(FLOW_HOME)]} {
  report_item 0 inputs "FLOW_HOME is not set, so the kit's LEFs cannot be found"
  finish
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $lef_dir/fakeram_256x128.lef {*}$extra_lefs

set missing {}
foreach file [list {*}$lef_files $def_file] {
  if {$file eq "" || ![file readable $file]} {
    lappend missing [expr {$file eq "" ? "CHECK_DEF (not set)" : $file}]
  }
}
if {[llength $missing] > 0} {
  report_item 0 inputs "missing: [join $missing {, }]"
  finish
}

# Read errors are fatal, because every later item would judge a partial design
foreach file $lef_files {
  if {[catch {read_lef $file} message]} {
    report_item 0 inputs "cannot read $file: $message"
    finish
  }
}
if {[catch {read_def $def_file} message]} {
  report_item 0 inputs "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  report_item 0 inputs "$def_file does not hold design $level"
  finish
}
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
report_item 1 inputs "$def_file, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# GEOMETRY
# Rectangles are lists {x0 y0 x1 y1} in um.
proc um_rect {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc rect_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Overlaps thinner than half a nanometre are rounding, not overlaps
proc rects_overlap {a b} {
  lassign [rect_overlap $a $b] x0 y0 x1 y1
  return [expr {$x1 - $x0 > 0.0005 && $y1 - $y0 > 0.0005}]
}

# Share of a target rectangle that a set of rectangles covers, overlaps counted once
proc covered_share {target rects} {
  set xs [list [lindex $target 0] [lindex $target 2]]
  set ys [list [lindex $target 1] [lindex $target 3]]
  set clipped {}
  foreach rect $rects {
    set part [rect_overlap $rect $target]
    if {[rect_area $part] > 0} {
      lappend clipped $part
      lappend xs [lindex $part 0] [lindex $part 2]
      lappend ys [lindex $part 1] [lindex $part 3]
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach part $clipped {
        lassign $part x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set covered [expr {$covered + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  set area [rect_area $target]
  return [expr {$area > 0 ? $covered / $area : 0.0}]
}

proc fmt {value} {
  return [format %.2f $value]
}

set die [um_rect [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core [um_rect [$block getCoreArea]]

# Edges closer than this count as touching
set edge_tolerance 0.01

# Side of the die that a rectangle touches, or "inside"
proc die_side {rect} {
  global die_x0 die_y0 die_x1 die_y1 edge_tolerance
  lassign $rect x0 y0 x1 y1
  if {abs($x1 - $die_x1) <= $edge_tolerance} { return east }
  if {abs($x0 - $die_x0) <= $edge_tolerance} { return west }
  if {abs($y0 - $die_y0) <= $edge_tolerance} { return south }
  if {abs($y1 - $die_y1) <= $edge_tolerance} { return north }
  return inside
}

# INSTANCES
set srams {}
set partitions {}
set std_cells {}
set other_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name eq "fakeram_256x128"} {
    lappend srams $inst
  } elseif {$master_name eq "rach_part"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend other_macros $inst
  } else {
    lappend std_cells $inst
  }
}

proc inst_rect {inst} {
  return [um_rect [$inst getBBox]]
}

# Edge of an instance that holds its signal pins, from the placed pin shapes
proc pin_edge {inst} {
  lassign [inst_rect $inst] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [um_rect [$iterm getBBox]] px0 py0 px1 py1
    set distances [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
      south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest west
    dict for {side distance} $distances {
      if {$distance < [dict get $distances $nearest]} {
        set nearest $side
      }
    }
    dict incr sides $nearest
  }
  if {[dict size $sides] != 1} {
    return "mixed ($sides)"
  }
  return [lindex [dict keys $sides] 0]
}

# FLOW SETTINGS
# The flow's scripts are read, not run: their plain 'set' lines are evaluated in a safe interpreter, so
# that the commands which matter can be expanded with the flow's own values.
proc complete_commands {text} {
  set commands {}
  set pending ""
  foreach line [split $text \n] {
    append pending $line \n
    if {[info complete $pending]} {
      set command [string trim $pending]
      if {$command ne "" && ![string match #* $command]} {
        lappend commands $command
      }
      set pending ""
    }
  }
  return $commands
}

proc read_flow_settings {level} {
  global flow_root
  set files [list $flow_root/common/setup.tcl $flow_root/$level/setup.tcl]
  foreach stage {floorplan pdn place clock route} {
    lappend files $flow_root/$level/$stage.tcl
  }
  set present {}
  foreach file $files {
    if {[file readable $file]} {
      lappend present $file
    }
  }
  if {[llength $present] < 3} {
    error "flow scripts of $level are missing (found [llength $present] of [llength $files])"
  }

  set reader [interp create -safe]
  set settings [dict create routing {} halo {} blockage_commands 0 text ""]
  foreach file $present {
    set channel [open $file]
    set text [read $channel]
    close $channel
    dict append settings text $text
    foreach command [complete_commands $text] {
      set words [regexp -all -inline {\S+} $command]
      switch -- [lindex $words 0] {
        set {
          catch {$reader eval $command}
        }
        set_routing_layers -
        tapcell -
        cut_rows {
          if {[catch {$reader eval [list subst $command]} expanded]} {
            error "cannot expand '$command' in $file: $expanded"
          }
          dict lappend settings [expr {[lindex $words 0] eq "set_routing_layers" ? "routing" : "halo"}] $expanded
        }
      }
    }
  }
  dict set settings blockage_commands [regexp -all {(^|\s)create_blockage\s} [dict get $settings text]]
  interp delete $reader
  return $settings
}

proc option_value {command option} {
  set words [regexp -all -inline {\S+} $command]
  set index [lsearch -exact $words $option]
  if {$index < 0} {
    return ""
  }
  return [lindex $words [expr {$index + 1}]]
}

proc routing_level {layer_name} {
  global tech
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "unknown layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# Every signal and clock layer range that the flow gives the router must end at or below the limit
proc check_routing_settings {settings top_layer} {
  set commands [dict get $settings routing]
  if {[llength $commands] == 0} {
    report_item 0 "routing layers" "the flow sets no routing layers"
    return
  }
  set highest ""
  set ranges {}
  foreach command $commands {
    foreach option {-signal -clock} {
      set range [option_value $command $option]
      if {$range eq ""} {
        continue
      }
      set upper [lindex [split $range -] end]
      lappend ranges "$option $range"
      if {$highest eq "" || [routing_level $upper] > [routing_level $highest]} {
        set highest $upper
      }
    }
  }
  if {$highest eq ""} {
    report_item 0 "routing layers" "no -signal or -clock range in [llength $commands] set_routing_layers commands"
    return
  }
  report_item [expr {[routing_level $highest] <= [routing_level $top_layer]}] "routing layers" \
    "highest $highest, limit $top_layer ([join [lsort -unique $ranges] {, }])"
}

# Every port shape must lie at or below the limit
proc check_pin_layers {top_layer allowed_signal_layers} {
  global block
  set high {}
  set wrong {}
  set unplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend unplaced [$bterm getName]
      continue
    }
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        incr count
        set layer [[$box getTechLayer] getName]
        if {[routing_level $layer] > [routing_level $top_layer] && !$supply} {
          lappend high "[$bterm getName] on $layer"
        }
        if {!$supply && [llength $allowed_signal_layers] > 0 && $layer ni $allowed_signal_layers} {
          lappend wrong "[$bterm getName] on $layer"
        }
      }
    }
  }
  set figure "$count signal and supply shapes, [llength $high] above $top_layer"
  if {[llength $allowed_signal_layers] > 0} {
    append figure ", [llength $wrong] off [join $allowed_signal_layers /]"
  }
  if {[llength $unplaced] > 0} {
    append figure ", unplaced: [some $unplaced]"
  }
  set bad [concat $high $wrong]
  if {[llength $bad] > 0} {
    append figure ": [some [lsort -unique $bad]]"
  }
  report_item [expr {[llength $bad] == 0 && [llength $unplaced] == 0}] "pin layers" $figure
}

proc check_sram_orientation {srams} {
  set bad {}
  set orients {}
  foreach sram $srams {
    set orient [$sram getOrient]
    lappend orients $orient
    if {$orient ni {R0 MY MX R180}} {
      lappend bad "[$sram getName] $orient"
    }
  }
  set figure "[join [lsort -unique $orients] {, }] (R0, MY, MX, R180 allowed)"
  if {[llength $bad] > 0} {
    append figure ": [some $bad]"
  }
  report_item [expr {[llength $bad] == 0 && [llength $srams] > 0}] "sram orientation" $figure
}

# PARTITION
proc check_partition {} {
  global block core die srams std_cells other_macros die_x1 edge_tolerance

  # Utilization
  run_item utilization {
    set cell_area 0.0
    foreach inst $std_cells {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      set cell_area [expr {$cell_area + [rect_area [inst_rect $inst]]}]
    }
    set macro_area 0.0
    foreach inst [concat $srams $other_macros] {
      set macro_area [expr {$macro_area + [rect_area [rect_overlap [inst_rect $inst] $core]]}]
    }
    set core_area [rect_area $core]
    set free_area [expr {$core_area - $macro_area}]
    set share [expr {100.0 * $cell_area / $free_area}]
    set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    # The specification counts cells, taps and SRAMs over the whole core, as the sign-off figure does
    report_item [expr {abs($with_macros - 62.0) <= 3.0}] utilization \
      "[format %.1f $with_macros]% of the core with macros (62 +-3); cells [format %.0f $cell_area] um2, core [format %.0f $core_area] um2, macros [format %.0f $macro_area] um2, [format %.1f $share]% outside macros"
  }

  # SRAM row
  run_item "sram count" {
    report_item [expr {[llength $srams] == 4}] "sram count" "[llength $srams] fakeram_256x128 (4)"
  }
  run_item "sram orientation" {
    check_sram_orientation $srams
  }
  run_item "sram row" {
    if {[llength $srams] != 4} {
      error "needs four SRAMs"
    }
    set bottoms {}
    set tops {}
    set lefts {}
    foreach sram $srams {
      lassign [inst_rect $sram] x0 y0 x1 y1
      lappend bottoms $y0
      lappend tops $y1
      lappend lefts $x0
    }
    set bottoms [lsort -real $bottoms]
    set tops [lsort -real $tops]
    set spread [expr {[lindex $bottoms end] - [lindex $bottoms 0]}]
    # The row may stand a halo and a site row away from the core's edge
    set edge_limit 5.0
    lassign $core core_x0 core_y0 core_x1 core_y1
    set south_gap [expr {[lindex $bottoms 0] - $core_y0}]
    set north_gap [expr {$core_y1 - [lindex $tops end]}]
    set west_gap [expr {[tcl::mathfunc::min {*}$lefts] - $core_x0}]
    set edge_gap [expr {min($south_gap, $north_gap)}]
    set ok [expr {$spread <= $edge_tolerance && $edge_gap <= $edge_limit && $west_gap <= $edge_limit}]
    report_item $ok "sram row" \
      "bottoms differ by [fmt $spread] um, [fmt $edge_gap] um from a horizontal core edge, [fmt $west_gap] um from the west edge (limit $edge_limit)"
  }
  run_item "sram channels" {
    if {[llength $srams] != 4} {
      error "needs four SRAMs"
    }
    set ordered [lsort -real -index 0 [lmap sram $srams {list [lindex [inst_rect $sram] 0] $sram}]]
    set figures {}
    set ok 1
    foreach {left right} [lmap entry $ordered {lindex $entry 1}] {
      set left_edge [pin_edge $left]
      set right_edge [pin_edge $right]
      set channel [expr {[lindex [inst_rect $right] 0] - [lindex [inst_rect $left] 2]}]
      lappend figures "[$left getName] pins $left_edge, [$right getName] pins $right_edge, channel [fmt $channel] um"
      if {$left_edge ne "east" || $right_edge ne "west" || $channel < 15.0 || $channel > 25.0} {
        set ok 0
      }
    }
    report_item $ok "sram channels" "[join $figures {; }] (facing, 15 to 25 um)"
  }

  # Ports
  run_item "pin edge" {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set sides {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend sides [die_side [um_rect $box]]
        }
      }
      if {[lsort -unique $sides] ne "east"} {
        lappend wrong "[$bterm getName] [expr {[llength $sides] ? [join [lsort -unique $sides] /] : {unplaced}}]"
      }
    }
    set figure "[expr {$count - [llength $wrong]}] of $count signal pins on the east edge"
    if {[llength $wrong] > 0} {
      append figure ": [some $wrong]"
    }
    report_item [expr {[llength $wrong] == 0 && $count > 0}] "pin edge" $figure
  }
  run_item "pin layers" {
    check_pin_layers M5 {M4 M5}
  }
}

# TOP
proc check_top {} {
  global block die die_width die_height die_x0 die_y0 die_x1 die_y1 srams partitions std_cells other_macros tech

  set spine_x [expr {($die_x0 + $die_x1) / 2.0}]

  run_item "aspect ratio" {
    set ratio [expr {$die_height / $die_width}]
    report_item [expr {abs($ratio / 1.3 - 1.0) <= 0.01}] "aspect ratio" \
      "[format %.4f $ratio] ([fmt $die_width] x [fmt $die_height] um; 1.3 within 1%)"
  }

  # The notch's corner may lie up to one 2.16 um floorplan grid step inside the nominal one, because the
  # flow snaps it. The placement blockage over the die's north-east corner shows where the flow put it.
  set nominal [list [expr {$die_x1 - 0.45 * $die_width}] [expr {$die_y1 - 0.30 * $die_height}] $die_x1 $die_y1]
  set notch $nominal
  set snap_step 2.16
  run_item "notch size" {
    set found ""
    foreach blockage [$block getBlockages] {
      lassign [um_rect [$blockage getBBox]] x0 y0 x1 y1
      if {abs($x1 - $die_x1) < 0.001 && abs($y1 - $die_y1) < 0.001 && ![$blockage isSoft]} {
        set found [list $x0 $y0 $x1 $y1]
      }
    }
    if {$found eq ""} {
      report_item 0 "notch size" "no placement blockage covers the north-east corner; nominal notch from x [fmt [lindex $nominal 0]], y [fmt [lindex $nominal 1]]"
    } else {
      set dx [expr {[lindex $found 0] - [lindex $nominal 0]}]
      set dy [expr {[lindex $found 1] - [lindex $nominal 1]}]
      set width_share [expr {100.0 * ($die_x1 - [lindex $found 0]) / $die_width}]
      set height_share [expr {100.0 * ($die_y1 - [lindex $found 1]) / $die_height}]
      set ok [expr {$dx >= -0.001 && $dy >= -0.001 && $dx <= $snap_step && $dy <= $snap_step}]
      if {$ok} {
        set notch $found
      }
      report_item $ok "notch size" \
        "[format %.2f $width_share]% x [format %.2f $height_share]% (45% x 30%, corner up to $snap_step um inside), from x [fmt [lindex $found 0]], y [fmt [lindex $found 1]]"
    }
  }

  run_item "notch empty" {
    set inside {}
    foreach inst [$block getInsts] {
      if {[rects_overlap [inst_rect $inst] $notch]} {
        lappend inside [$inst getName]
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[rects_overlap [um_rect $box] $notch]} {
            lappend inside "port [$bterm getName]"
          }
        }
      }
    }
    report_item [expr {[llength $inside] == 0}] "notch empty" \
      "[llength $inside] cells, macros or pins in the notch [lmap value $notch {fmt $value}] [some $inside]"
  }

  run_item "notch blockages" {
    set placement {}
    foreach blockage [$block getBlockages] {
      lappend placement [um_rect [$blockage getBBox]]
    }
    set per_layer [dict create]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      dict lappend per_layer [[$box getTechLayer] getName] [um_rect $box]
    }
    set figures [list "placement [format %.1f [expr {100.0 * [covered_share $notch $placement]}]]%"]
    set ok [expr {[covered_share $notch $placement] >= 0.999}]
    set short {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set name [$layer getName]
      set rects [expr {[dict exists $per_layer $name] ? [dict get $per_layer $name] : {}}]
      set share [covered_share $notch $rects]
      if {$share < 0.999} {
        set ok 0
        lappend short "$name [format %.1f [expr {100.0 * $share}]]%"
      }
    }
    lappend figures [expr {[llength $short] ? "routing short on [join $short {, }]" : "routing on every layer"}]
    report_item $ok "notch blockages" [join $figures {, }]
  }

  # Partitions
  set named [dict create]
  foreach inst $partitions {
    foreach corner {sw nw se ne} {
      if {[string match *u_part_$corner [$inst getName]]} {
        dict set named $corner $inst
      }
    }
  }
  run_item "partition placement" {
    if {[dict size $named] != 4 || [llength $partitions] != 4} {
      error "[llength $partitions] rach_part instances, named: [dict keys $named]"
    }
    set ok 1
    set figures {}
    foreach corner {sw nw se ne} {
      set inst [dict get $named $corner]
      set orient [$inst getOrient]
      lassign [inst_rect $inst] x0 y0 x1 y1
      set want [expr {[string index $corner 1] eq "w" ? "R0" : "MY"}]
      set west_ok [expr {[string index $corner 1] eq "w" ? $x1 <= $spine_x : $x0 >= $spine_x}]
      if {$orient ne $want || !$west_ok} {
        set ok 0
      }
      lappend figures "$corner $orient x [fmt $x0]-[fmt $x1]"
    }
    foreach side {w e} {
      if {[lindex [inst_rect [dict get $named s$side]] 3] > [lindex [inst_rect [dict get $named n$side]] 1]} {
        set ok 0
        lappend figures "s$side not below n$side"
      }
    }
    report_item $ok "partition placement" "[join $figures {, }]; spine center [fmt $spine_x] (west R0, east MY)"
  }
  run_item "partition channels" {
    if {[dict size $named] != 4} {
      error "needs u_part_sw, u_part_nw, u_part_se and u_part_ne"
    }
    foreach corner {sw nw se ne} {
      set $corner [inst_rect [dict get $named $corner]]
    }
    set gaps [dict create \
      "west margin" [expr {min([lindex $sw 0], [lindex $nw 0]) - $die_x0}] \
      "east margin" [expr {$die_x1 - max([lindex $se 2], [lindex $ne 2])}] \
      "south margin" [expr {min([lindex $sw 1], [lindex $se 1]) - $die_y0}] \
      "west pairs" [expr {[lindex $nw 1] - [lindex $sw 3]}] \
      "east pairs" [expr {[lindex $ne 1] - [lindex $se 3]}] \
      "under notch" [expr {[lindex $notch 1] - [lindex $ne 3]}]]
    set ok 1
    set figures {}
    dict for {name gap} $gaps {
      if {$gap < 0 || $gap > 12.0} {
        set ok 0
      }
      lappend figures "$name [fmt $gap]"
    }
    report_item $ok "partition channels" "[join $figures {, }] um (0 to 12)"
  }

  # Ports
  run_item "pin sides" {
    set arm_bottom [lindex $notch 1]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set name [$bterm getName]
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [um_rect $box]
        }
      }
      if {[llength $boxes] == 0} {
        lappend wrong "$name unplaced"
        continue
      }
      if {[regexp {^(ant[0-3]_|clk$|rst_n$)} $name]} {
        foreach rect $boxes {
          set center [expr {([lindex $rect 0] + [lindex $rect 2]) / 2.0}]
          if {[die_side $rect] ne "south" || abs($center - $spine_x) > 40.0} {
            lappend wrong "$name [die_side $rect] x [fmt $center]"
          }
        }
      } elseif {[regexp {^(desc_|res_|reg_|scan_)} $name]} {
        foreach rect $boxes {
          if {[die_side $rect] ne "west" || [lindex $rect 1] < $arm_bottom} {
            lappend wrong "$name [die_side $rect] y [fmt [lindex $rect 1]]"
          }
        }
      } else {
        lappend wrong "$name has no planned side"
      }
    }
    set figure "$count signal pins; streams, clk and rst_n south within 40 um of x [fmt $spine_x]; desc, res, reg and scan west above y [fmt $arm_bottom]"
    if {[llength $wrong] > 0} {
      append figure "; wrong: [some $wrong]"
    }
    report_item [expr {[llength $wrong] == 0 && $count > 0}] "pin sides" $figure
  }
  run_item "sram orientation" {
    check_sram_orientation $srams
  }
  run_item "pin layers" {
    check_pin_layers M7 {}
  }
}

# SRAM HALOS AND CHANNEL BLOCKAGES
proc check_keepouts {settings} {
  global block srams std_cells

  run_item "halo" {
    set halo ""
    foreach command [dict get $settings halo] {
      foreach option {-halo_width_x -halo_width_y} {
        set value [option_value $command $option]
        if {$value ne "" && ($halo eq "" || $value < $halo)} {
          set halo $value
        }
      }
    }
    foreach sram $srams {
      if {[$sram getHalo] ne "NULL"} {
        set box [um_rect [$sram getHalo]]
        set value [tcl::mathfunc::min {*}$box]
        if {$halo eq "" || $value < $halo} {
          set halo $value
        }
      }
    }
    if {$halo eq ""} {
      report_item 0 halo "the flow sets no halo around the SRAMs"
      return
    }
    set zones [lmap sram $srams {
      lassign [inst_rect $sram] x0 y0 x1 y1
      list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
    }]
    set intruders {}
    set unplaced 0
    foreach inst $std_cells {
      if {![$inst isPlaced]} {
        incr unplaced
        continue
      }
      set rect [inst_rect $inst]
      foreach zone $zones {
        if {[rects_overlap $rect $zone]} {
          lappend intruders [$inst getName]
          break
        }
      }
    }
    set figure "[llength $intruders] cells within [fmt $halo] um of [llength $srams] SRAMs [some $intruders 3]"
    if {$unplaced > 0} {
      append figure " ($unplaced cells not placed yet, not judged)"
    }
    report_item [expr {[llength $intruders] == 0 && [llength $srams] > 0}] halo $figure
  }

  run_item "channel blockages" {
    if {[dict get $settings blockage_commands] == 0} {
      report_item 1 "channel blockages" "the flow claims none"
    } else {
      check_channel_blockages $block $srams
    }
  }
}

proc check_channel_blockages {block srams} {
  set blockages [lmap blockage [$block getBlockages] {um_rect [$blockage getBBox]}]
  set ordered [lsort -real -index 0 [lmap sram $srams {inst_rect $sram}]]
  set figures {}
  set ok [expr {[llength $blockages] > 0}]
  for {set i 0} {$i + 1 < [llength $ordered]} {incr i} {
    set left [lindex $ordered $i]
    set right [lindex $ordered [expr {$i + 1}]]
    set width [expr {[lindex $right 0] - [lindex $left 2]}]
    # Only the escape channels between the facing pin edges are claimed, not the gap between pairs
    if {$width < 10.0} {
      continue
    }
    set channel [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
    set share [covered_share $channel $blockages]
    lappend figures "[fmt [lindex $channel 0]]-[fmt [lindex $channel 2]] [format %.0f [expr {100.0 * $share}]]%"
    if {$share < 0.99} {
      set ok 0
    }
  }
  report_item $ok "channel blockages" \
    "[llength $blockages] placement blockages; escape channels covered: [join $figures {, }]"
}

# SCAN
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

# A register with an asynchronous clear joins a chain through a scan multiplexer (AO22, A2 the scan input)
# named after it, scan_mux_REGISTER. Returns the register behind such a multiplexer input, or NULL.
proc scan_mux_register {inst pin} {
  global block
  if {$pin ne "A2" || ![string match AO22* [[$inst getMaster] getName]] || \
      ![regexp {^scan_mux_(.*)$} [$inst getName] -> register_name]} {
    return NULL
  }
  return [$block findInst $register_name]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan sinks of a net through buffers and inverters: {flop INST}, {port NAME} or {macro INST PIN}. Functional
# outputs that a flop's QN also drives are not sinks.
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[scan_mux_register $inst $pin] ne "NULL"} {
        lappend found [list flop [scan_mux_register $inst $pin]]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list macro $inst $pin]
      } elseif {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
            break
          }
        }
      }
    }
  }
  return $found
}

# Source of a net through buffers and inverters: {flop INST PIN}, {port NAME}, {macro INST PIN} or {other TEXT}
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list other "no net"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list other "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $master] || [$master isSequential]} {
      return [list flop $inst $pin]
    }
    if {[$master isBlock]} {
      return [list macro $inst $pin]
    }
    if {![is_buffer $master]} {
      return [list other "[$master getName] [$inst getName]"]
    }
    set net [[signal_input $inst] getNet]
  }
  return [list other "buffer chain too long"]
}

# Clock root of a flop: the port reached backwards through buffers, inverters and clock gates. Roots are
# kept by net, since a clock net has thousands of pins.
set clock_roots [dict create]

proc clock_root {flop} {
  global clock_roots
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  set key [$net getName]
  if {![dict exists $clock_roots $key]} {
    dict set clock_roots $key [trace_clock_root $net]
  }
  return [dict get $clock_roots $key]
}

proc trace_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[signal_input $inst] getNet]
    } else {
      return "[$master getName] [$inst getName]"
    }
  }
  return "too deep"
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# Partition chains at the top: the hardened block that holds scan bits 8k to 8k+7
set partition_scan_bits [dict create u_part_sw 0 u_part_se 8 u_part_nw 16 u_part_ne 24]

proc check_scan {level scan_stage} {
  global block partition_scan_bits

  # Scan flops and registers with a scan multiplexer
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master] || ([string match DFFASRHQN* [$master getName]] && \
        [$block findInst "scan_mux_[$inst getName]"] ne "NULL")} {
      lappend scan_flops $inst
    }
  }
  set scan_inputs {}
  set scan_outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[} [$bterm getName]]} {
      lappend scan_inputs $bterm
    } elseif {[regexp {^scan_out\[} [$bterm getName]]} {
      lappend scan_outputs $bterm
    }
  }

  # Chains
  set chains {}
  set problems {}
  foreach input [lsort -command {apply {{a b} {expr {[bit_index [$a getName]] - [bit_index [$b getName]]}}}} $scan_inputs] {
    set name [$input getName]
    set flops {}
    set macros {}
    set net [$input getNet]
    set seen [dict create]
    set end ""
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end "fans out to [llength $sinks] scan sinks"
        break
      }
      set sink [lindex $sinks 0]
      switch -- [lindex $sink 0] {
        port {
          set end [lindex $sink 1]
          break
        }
        flop {
          set flop [lindex $sink 1]
          if {[dict exists $seen [$flop getName]]} {
            set end "loops"
            break
          }
          dict set seen [$flop getName] 1
          lappend flops $flop
          set net [[$flop findITerm QN] getNet]
        }
        macro {
          lassign $sink - inst pin
          lappend macros [list [$inst getName] $pin]
          set output [$inst findITerm [string map {scan_in scan_out} $pin]]
          if {$output eq "NULL" || [dict exists $seen [$inst getName]/$pin]} {
            set end "stops in [$inst getName]"
            break
          }
          dict set seen [$inst getName]/$pin 1
          set net [$output getNet]
        }
      }
    }
    lappend chains [dict create input $name end $end flops $flops macros $macros]
  }

  set own [lmap chain $chains {expr {[llength [dict get $chain flops]] > 0 ? $chain : [continue]}}]
  if {[llength $own] == 0} {
    if {$scan_stage eq "unstitched"} {
      puts "NOTE  scan                       not checked: the stage precedes stitching ([llength $scan_flops] scan flops)"
    } else {
      report_item 0 scan "not stitched yet ([llength $scan_flops] scan flops, [llength $scan_inputs] scan_in ports, no chain)"
    }
    return
  }

  set expected_own [expr {$level eq "rach_part" ? 8 : 4}]
  set complete 0
  set partition_chains 0
  foreach chain $chains {
    set input [dict get $chain input]
    set end [dict get $chain end]
    set index [bit_index $input]
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "$input ends at '$end'"
      continue
    }
    set macros [dict get $chain macros]
    if {[llength $macros] > 0} {
      set owner [lindex $macros 0 0]
      set first_bit ""
      dict for {name bit} $partition_scan_bits {
        if {[string match *$name $owner]} {
          set first_bit $bit
        }
      }
      if {[llength $macros] != 1 || [llength [dict get $chain flops]] > 0 || $first_bit eq "" || \
          $index < $first_bit || $index >= $first_bit + 8 || [bit_index [lindex $macros 0 1]] != $index - $first_bit} {
        lappend problems "$input runs through [join [lmap entry $macros {join $entry /}] {, }] and [llength [dict get $chain flops]] flops"
        continue
      }
      incr partition_chains
    } elseif {[llength [dict get $chain flops]] > 0} {
      incr complete
    } else {
      lappend problems "$input reaches no flop"
    }
  }
  set expected_partition [expr {$level eq "rach_top" ? 32 : 0}]
  set figure "$complete own chains ($expected_own)"
  if {$level eq "rach_top"} {
    append figure ", $partition_chains through partitions ($expected_partition)"
  }
  set lengths [lmap chain $own {llength [dict get $chain flops]}]
  append figure ", lengths [join $lengths /]"
  if {[llength $problems] > 0} {
    append figure "; [some $problems 3]"
  }
  report_item [expr {$complete == $expected_own && $partition_chains == $expected_partition && [llength $problems] == 0}] \
    "scan chains" $figure

  # Ports
  set bad {}
  foreach output $scan_outputs {
    set source [scan_source [$output getNet]]
    set kind [lindex $source 0]
    if {!(($kind eq "flop" && [lindex $source 2] eq "QN") || ($kind eq "macro" && [string match scan_out* [lindex $source 2]]))} {
      lappend bad "[$output getName] from [lrange $source 1 end]"
    }
  }
  report_item [expr {[llength $bad] == 0 && [llength $scan_outputs] > 0}] "scan outputs" \
    "[expr {[llength $scan_outputs] - [llength $bad]}] of [llength $scan_outputs] driven from a flop's QN through buffers or inverters [some $bad 3]"

  set bad {}
  foreach input $scan_inputs {
    set kinds [lmap sink [scan_sinks [$input getNet]] {lindex $sink 0}]
    if {[llength $kinds] != 1 || [lindex $kinds 0] eq "port"} {
      lappend bad "[$input getName] reaches [llength $kinds] flops or partitions"
    }
  }
  report_item [expr {[llength $bad] == 0 && [llength $scan_inputs] > 0}] "scan inputs" \
    "[expr {[llength $scan_inputs] - [llength $bad]}] of [llength $scan_inputs] reach one flop or partition scan pin [some $bad 3]"

  # Every scan flop on a chain
  set chained [dict create]
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      dict set chained [$flop getName] 1
    }
  }
  set loose [lmap flop $scan_flops {expr {[dict exists $chained [$flop getName]] ? [continue] : [$flop getName]}}]
  report_item [expr {[llength $loose] == 0}] "scan coverage" \
    "[dict size $chained] of [llength $scan_flops] scan flops on a chain [some $loose 3]"

  # Chain ends
  set bad {}
  foreach chain $own {
    set last [lindex [dict get $chain flops] end]
    if {[string match *stage1* [$last getName]]} {
      lappend bad "[dict get $chain input] ends on [$last getName]"
    }
  }
  report_item [expr {[llength $bad] == 0}] "scan chain ends" \
    "[llength $bad] of [llength $own] chains end on a synchronizer's first stage [some $bad 3]"

  # Clock domains
  set mixed {}
  set reg_chains {}
  set figures {}
  foreach chain $own {
    set roots [dict create]
    foreach flop [dict get $chain flops] {
      dict incr roots [clock_root $flop]
    }
    set names [dict keys $roots]
    lappend figures "[bit_index [dict get $chain input]]:[join $names +]"
    if {[llength $names] != 1} {
      lappend mixed "[dict get $chain input] $roots"
    }
    if {"reg_clk" in $names} {
      lappend reg_chains [dict get $chain input]
    }
  }
  report_item [expr {[llength $mixed] == 0}] "scan clocks" "one clock per chain: [join $figures {, }] [some $mixed 2]"
  if {$level eq "rach_top"} {
    report_item [expr {[llength $reg_chains] == 1 && [llength $mixed] == 0}] "scan reg_clk chain" \
      "[llength $reg_chains] chains hold reg_clk flops ([join $reg_chains {, }]), which must be one chain of reg_clk flops only"
  }
}

# RUN
set settings ""
run_item "flow settings" {
  set settings [read_flow_settings $level]
  report_item 1 "flow settings" "read from $flow_root/common and $flow_root/$level"
}
if {$level eq "rach_part"} {
  check_partition
  set layer_limit M5
} else {
  check_top
  set layer_limit M7
}

# Wires are judged by sign-off's routing check on the final layout; a placed design should have none.
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired
  }
}
puts [format "NOTE  %-26s %s" "signal wires" "$wired nets carry wires; their layers are not judged here"]

if {$settings ne ""} {
  run_item "routing layers" {
    check_routing_settings $settings $layer_limit
  }
  check_keepouts $settings
}
run_item scan {
  check_scan $level $scan_stage
}
finish
