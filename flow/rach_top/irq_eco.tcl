source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

# BASE DATABASE
# Release 1.1's final top. Its cells stay where they are and its clock tree, H-tree trims included, is not
# rebuilt or repaired: only the interrupt's own cells are placed, sized and routed.
read_libraries $signoff_corners
read_partition_views $signoff_corners
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [layout_snapshot]

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
hold_htree_layers
global_route -start_incremental

# NETLIST EDITS
source [file dirname [info script]]/irq_edits.tcl

# NEW PIN
# reg_irq takes the next free place after the register port's last pin on the arm's west edge, on the layer
# and with the shape of its neighbours.
set last_pin NULL
foreach bterm [$block getBTerms] {
  if {![string match reg_* [$bterm getName]] || [$bterm getName] eq "reg_irq"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$last_pin eq "NULL" || [$box yMin] > [[[lindex [$last_pin getBPins] 0] getBBox] yMin]} {
    set last_pin $bterm
  }
}
set last_bpin [lindex [$last_pin getBPins] 0]
set last_box [lindex [$last_bpin getBoxes] 0]
set pin_pitch 192
set pin_y [expr {[$last_box yMin] + $pin_pitch}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$last_box xMax] && [$box yMax] > $pin_y - $pin_pitch / 2 && [$box yMin] < $pin_y + $pin_pitch * 3 / 2} {
      if {$bterm ne $last_pin} {
        error "eco: the place after [$last_pin getName] is taken by [$bterm getName]"
      }
    }
  }
}
set irq_bpin [odb::dbBPin_create $port]
odb::dbBox_create $irq_bpin [$last_box getTechLayer] [$last_box xMin] $pin_y [$last_box xMax] \
  [expr {$pin_y + [$last_box yMax] - [$last_box yMin]}]
$irq_bpin setPlacementStatus PLACED
puts [format "eco: reg_irq at (%.3f, %.3f) on %s, after %s" [expr {double([$last_box xMin]) / $dbu}] \
  [expr {double($pin_y) / $dbu}] [[$last_box getTechLayer] getName] [$last_pin getName]]

# PLACEMENT TARGETS
# Each new cell aims at the mean of the pins that it connects to, base and new alike, over a few rounds.
# Clock, reset, scan enable and tie nets are left out, since their pins spread over the arm. Three kinds of cell
# take other aims:
# - the OR gates that end the read holding registers' paths sit on those paths, between their base driver and
#   the register, since the old path keeps little slack;
# - the synchronizer's stages, their multiplexers and inverters sit by the bridge's answer synchronizer, on the
#   same leaf of the reg_clk tree;
# - the output's repeater and buffer go halfway to the pin and beside it.
set spread_nets [list [$main_clock getName] [$register_clock getName] [$scan_enable getName] [$link_reset getName] \
  [$tie_high getName] [$mux_enable getName] [$mux_enable_n getName] [$in_reset getName]]
set output_cells {irq_eco_repeat irq_eco_output}
set base_only_cells [lmap bit {0 1 2 3} {string cat irq_eco_read_or_ $bit}]
set synchronizer_cells [list irq_eco_stage1 irq_eco_stage2]
foreach stage {stage1 stage2} {
  set flop_name "u_reg_bridge.u_irq_sync.$stage\$_DFF_PP0_"
  lappend synchronizer_cells $flop_name [scan_mux_name $flop_name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set target [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach name $eco_cells {
    if {$name in $output_cells || $name in $synchronizer_cells} {
      continue
    }
    set inst [$block findInst $name]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $spread_nets} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name || $other_name in $output_cells} {
          continue
        }
        if {$name in $base_only_cells && $other_name in $eco_cells} {
          continue
        }
        if {[dict exists $target $other_name]} {
          lappend points [dict get $target $other_name]
        } elseif {$other_name ni $eco_cells} {
          lappend points [inst_center [$other getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set target $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
lassign [inst_center $answer_flop] stage_x stage_y
foreach name $synchronizer_cells {
  dict set target $name [list $stage_x $stage_y]
}
set pin_box [$irq_bpin getBBox]
set pin_x [expr {[$pin_box xMax] + [um_to_dbu 2.0]}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
dict set target irq_eco_repeat [list [expr {($stage_x + $pin_x) / 2}] [expr {($stage_y + $pin_y) / 2}]]
dict set target irq_eco_output [list $pin_x $pin_y]

# ROOM
# Filler cells beside each target are taken out; those that no new cell overlaps go back under their own
# names and places after legalization, and new fillers close the remaining gaps. The windows are indexed on
# a 10 um grid, so each filler is tested against the few windows near it.
set reach_x [um_to_dbu 3.0]
set reach_y [um_to_dbu 1.2]
set grid [um_to_dbu 10.0]
set windows [dict create]
foreach name $eco_cells {
  lassign [dict get $target $name] x y
  set half [expr {[[[$block findInst $name] getMaster] getWidth] / 2 + $reach_x}]
  set window [list [expr {$x - $half}] [expr {$y - $reach_y}] [expr {$x + $half}] [expr {$y + $reach_y}]]
  for {set column [expr {([lindex $window 0]) / $grid}]} {$column <= [lindex $window 2] / $grid} {incr column} {
    for {set row [expr {([lindex $window 1]) / $grid}]} {$row <= [lindex $window 3] / $grid} {incr row} {
      dict lappend windows "$column,$row" $window
    }
  }
}
set removed_fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  set key "[expr {$x / $grid}],[expr {$y / $grid}]"
  if {![dict exists $windows $key]} {
    continue
  }
  foreach window [dict get $windows $key] {
    lassign $window x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [llength $removed_fillers] fillers taken out beside the targets"

# LEGALIZATION
# Every base cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $eco_cells {
  set inst [$block findInst $name]
  lassign [dict get $target $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach name $eco_cells {
  set inst [$block findInst $name]
  lassign [dict get $target $name] x y
  lassign [inst_center $inst] placed_x placed_y
  puts [format "eco: %-44s %-26s at (%.2f, %.2f), %.2f um from its target" $name [[$inst getMaster] getName] \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}

# FILLERS BACK
set eco_boxes [lmap name $eco_cells {[$block findInst $name] getBBox}]
set restored 0
set lost {}
foreach entry $removed_fillers {
  lassign $entry name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $eco_boxes {
    if {$x < [$box xMax] && $x_end > [$box xMin] && $y < [$box yMax] && $y_end > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend lost $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "eco: $restored fillers put back, [llength $lost] under new cells"
set lost_report [open $build_dir/reports/irq_removed_fillers.txt w]
puts $lost_report [join [lsort -dictionary $lost] \n]
close $lost_report
filler_placement -prefix ECO_FILLER_ $top_fillers

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# SCAN CHAINS
# Each new register joins a chain of its own clock next to a neighbour of the same kind: the main clock's
# registers after STATUS bit 3, the synchronizer's stages after the answer synchronizer's last stage, first
# stage ahead of second. Both stages then sit inside chain 35, so neither ends a chain.
proc insert_in_chain {after_name new_flops} {
  global block
  set after [$block findInst $after_name]
  set out_net [flop_output_net $block $after]
  set next_input NULL
  foreach iterm [$out_net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) || \
        ($pin eq "A2" && [string match scan_mux_* [$inst getName]])} {
      set next_input $iterm
    }
  }
  if {$next_input eq "NULL"} {
    error "eco: $after_name has no next chain member"
  }
  set next_inst [$next_input getInst]
  set kept [$next_inst isDoNotTouch]
  $next_inst setDoNotTouch 0
  $next_input disconnect
  set previous $out_net
  foreach name $new_flops {
    set flop [$block findInst $name]
    connect_scan_input $block $flop $previous
    set previous [flop_output_net $block $flop]
  }
  $next_input connect $previous
  $next_inst setDoNotTouch $kept
  puts "eco: [llength $new_flops] registers into the chain after $after_name, ahead of [$next_inst getName]"
}

set main_flops [lmap bit {0 1 2 3} {db_name "u_regfile.irq_enable\[$bit\]\$_DFFE_PP_"}]
lappend main_flops "u_regfile.irq_level\$_DFF_P_"
insert_in_chain [[register_inst "u_regfile.status\[3\]"] getName] $main_flops
insert_in_chain [[register_inst u_reg_bridge.u_answer_sync.stage2] getName] \
  [list "u_reg_bridge.u_irq_sync.stage1\$_DFF_PP0_" "u_reg_bridge.u_irq_sync.stage2\$_DFF_PP0_"]

global_connect
save_stage 5_2_irq

# REROUTE
# Only nets that are new or whose pins changed lose their wires.
set touched [touched_nets $before]
puts "eco: [llength $touched] nets routed again"
set touched_report [open $build_dir/reports/irq_rerouted_nets.txt w]
puts $touched_report [join [lsort -dictionary [lmap net $touched {$net getName}]] \n]
close $touched_report
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/final_drc.rpt

# TIMING
set ::clock_tree_built 1
read_top_timing_setup $sdc_file
set_propagated_clock [all_clocks]
check_placement

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog $build_dir/6_final.v
time_extracted $build_dir/6_final.spef $signoff_corners

# REPORTS
report_stage final
report_top_clock final $signoff_corners
set eco_report [open $build_dir/reports/irq_paths.rpt w]
foreach {side corner} {max SS min FF} {
  puts $eco_report [command_text report_checks -path_delay $side -corner $corner -through [get_cells $eco_cells] \
    -group_path_count 40 -format end]
  puts $eco_report [command_text report_checks -path_delay $side -corner $corner -to [get_ports reg_irq]]
}
close $eco_report
