source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/late_paths.tcl

set design rach_top
set sdc_file $::env(SDC_FILE)
set partition_master rach_part

# Placement and its repairs look at the slow corner alone, and the tree and routing add the fast one.
set place_corners {SS}
set signoff_corners {SS FF}

# ROUTING LAYERS
# M8 and M9 carry the supply grid alone.
set min_layer M2
set max_layer M7

# TIMING MARGINS
set hold_margin 10

# FILLERS
# Each gap takes a filler of its neighbours' threshold voltage, so every flavour is offered.
set top_fillers {}
foreach vt {R L SL} {
  lappend top_fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# H-TREE LAYERS
# The trunk and arms are held to M7 and the pair stubs to M6. Only some routers take such a hold, so the
# command comes from the environment, and without it the router chooses the layers.
proc hold_htree_layers {} {
  set command [flow_option NET_LAYER_COMMAND]
  if {$command eq ""} {
    puts "htree: no command to hold nets to a layer, so the router chooses the tree's layers"
    return
  }
  {*}$command M7 {htree_trunk htree_arms}
  {*}$command M6 {htree_south_pair htree_north_pair}
}

# PARTITION VIEWS
proc read_partition_views {corners} {
  if {[llength $corners] == 1} {
    read_liberty [partition_view_file [lindex $corners 0]]
    return
  }
  foreach corner $corners {
    read_liberty -corner $corner [partition_view_file $corner]
  }
}

proc load_top_stage {name corners} {
  global build_dir
  read_libraries $corners
  read_partition_views $corners
  read_db $build_dir/$name.odb
}

# INSTANCE QUERIES
proc insts_of_master {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# TIMING SETUP
# The platform gives M8 and M9 no resistance, which stops the power grid analysis, so they take the
# extraction rules' values.
proc read_top_timing_setup {sdc} {
  read_timing_setup $sdc
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# TEST PORTS
# The functional constraints hold scan_en and scan_mode low, and the timer then leaves their nets out of the
# repair of slew and load, though sign-off still checks them. That repair runs with both free, so the
# scan enable's buffer tree and the reset multiplexers' select meet the slew limit.
proc repair_design_with_test_ports {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# SCAN CHAINS
# The partitions own scan_in[31:0]. The top's clk flops form chains 32 to 34, cut from one snake over the
# layout as in the partitions, and the reg_clk flops form chain 35 alone, so no chain crosses clocks.
proc stitch_top_chains {first_chain clock_chains register_clock} {
  set clock_flops {}
  set register_flops {}
  foreach inst [scan_flops] {
    if {[[[$inst findITerm CLK] getNet] getName] eq $register_clock} {
      lappend register_flops $inst
    } else {
      lappend clock_flops $inst
    }
  }
  stitch_scan_chains $clock_flops $first_chain $clock_chains
  stitch_scan_chains $register_flops [expr {$first_chain + $clock_chains}] 1
}

# FLOORPLAN REGIONS
# Arm and spine as boxes in microns, from the placed macros and the notch's placement blockage.
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set notch_west [$core xMax]
  set arm_south [$core yMax]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      set notch_west [$box xMin]
      set arm_south [$box yMin]
    }
  }
  set spine_west [[[$block findInst u_part_sw] getBBox] xMax]
  set spine_east [[[$block findInst u_part_se] getBBox] xMin]
  set arm [list [$core xMin] $arm_south $notch_west [$core yMax]]
  set spine [list $spine_west [$core yMin] $spine_east $arm_south]
  return [list arm [lmap value $arm {expr {double($value) / $dbu}}] \
               spine [lmap value $spine {expr {double($value) / $dbu}}]]
}

# Standard cells count where their center lies, taps and end caps aside. Utilization is cell area over
# row area.
proc report_region_use {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  dict for {region box} [floorplan_regions] {
    lassign [lmap value $box {um_to_dbu $value}] x1 y1 x2 y2
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      set type [[$inst getMaster] getType]
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2 || ($type ne "CORE" && $type ne "BLOCK")} {
        continue
      }
      set area [expr {double([$inst_box dx]) * [$inst_box dy] / $dbu / $dbu}]
      if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
      }
    }
    set row_area 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set overlap_x [expr {min([$row_box xMax], $x2) - max([$row_box xMin], $x1)}]
      set overlap_y [expr {min([$row_box yMax], $y2) - max([$row_box yMin], $y1)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set row_area [expr {$row_area + double($overlap_x) * $overlap_y / $dbu / $dbu}]
      }
    }
    set box_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    set line_format "%-6s box %.1f x %.1f um  cells %6d  cell area %8.1f um2  rows %8.1f um2  use %5.1f%%"
    append line_format "  with macros %5.1f%% of the box"
    lappend lines [format $line_format $region [expr {double($x2 - $x1) / $dbu}] \
      [expr {double($y2 - $y1) / $dbu}] $cells $cell_area $row_area \
      [expr {100.0 * $cell_area / max($row_area, 1.0)}] [expr {100.0 * ($cell_area + $macro_area) / $box_area}]]
  }
  set report [open $file_name w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# VIEW FILES
# Views written from the partition's placed database carry upper-case corner names, the routed views
# lower-case ones.
proc partition_view_file {corner} {
  set view_dir $::env(ABSTRACT_DIR)
  foreach name [list $corner [string tolower $corner]] {
    set file_name $view_dir/rach_part_$name.lib
    if {[file exists $file_name]} {
      return $file_name
    }
  }
  error "no timing view of the partition for corner $corner in $view_dir"
}

# CLOCK FIGURES
# The partition's view gives its earliest and latest clock tree paths as tables by the slew at its clock
# pin, read here at 20 ps. A view of a placed partition has an ideal clock and gives none.
proc partition_clock_paths {corner {slew 20.0}} {
  set text [read_text [partition_view_file $corner]]
  set paths {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "the partition's $corner view has no ${side}_clock_tree_path"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend paths [lindex $values 0]
      continue
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    lappend paths [table_value [split $slews ,] $values $slew]
  }
  return $paths
}

# The top's registers aim at the partition's mean register latency, which its abstract session writes
# beside the view, so that the top's port budgets count from about the mean of the assembled block. At
# 625 ps an aim midway between the partition's earliest and latest paths left the top's registers 10 ps
# before that mean, and flat timing then missed a stream input by 8 ps that the top met by 7 ps. A view
# without that figure takes the midway aim. PART_CLOCK_LATENCY (ps) can stand in for a view without a tree.
proc partition_clock_latency {corner} {
  set given [flow_option PART_CLOCK_LATENCY]
  if {$given ne ""} {
    return $given
  }
  set mean_file $::env(ABSTRACT_DIR)/rach_part_[string tolower $corner]_clock.txt
  if {[file exists $mean_file]} {
    return [string trim [read_text $mean_file]]
  }
  lassign [partition_clock_paths $corner] early late
  return [expr {($early + $late) / 2.0}]
}

proc table_value {indices values point} {
  set last [expr {[llength $indices] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $indices $i+1] < $point} {incr i} {}
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# Rising clock edge at a pin, midway between early and late, in ps from the clock's edge
proc clock_arrival_at {pin corner} {
  set text [command_text report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((?:clk|reg_clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc partition_clock_pins {} {
  global partition_master
  set pins {}
  foreach inst [insts_of_master $partition_master] {
    lappend pins [get_pins $inst/clk]
  }
  return $pins
}

# Register clock pins of the top's own cells, without the SRAMs and partitions
proc top_register_clock_pins {clock} {
  global macro_master partition_master
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni [list $macro_master $partition_master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Tap arrivals at the partition clock pins and at the top tap's output, the top's register latencies,
# and the partitions' registers taken as pin arrival plus the view's own latency.
proc report_top_clock {stage corners} {
  global build_dir
  set lines {}
  set taps [list {*}[partition_clock_pins] [get_pins htree_top/Y]]
  set registers [top_register_clock_pins clk]
  set register_clock [top_register_clock_pins reg_clk]
  foreach corner $corners {
    set internal [partition_clock_latency $corner]
    set arrivals {}
    foreach pin $taps {
      set time [clock_arrival_at $pin $corner]
      lappend arrivals $time
      lappend lines [format "%s tap %-22s %8.1f ps" $corner [get_full_name $pin] $time]
    }
    set partition_arrivals [lrange $arrivals 0 end-1]
    lappend lines [format "%s tap_spread %.1f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    foreach {label pins} [list top_registers $registers reg_clk_registers $register_clock] {
      set times [lmap pin $pins {clock_arrival_at $pin $corner}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%s %s %d latency min %.1f mean %.1f max %.1f skew %.1f ps" \
        $corner $label [llength $times] $low $mean $high [expr {$high - $low}]]
      if {$label eq "top_registers"} {
        set top_mean $mean
        set top_low $low
        set top_high $high
      }
    }
    lassign [partition_clock_paths $corner] early late
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / 4.0 + $internal}]
    set partition_low [expr {[tcl::mathfunc::min {*}$partition_arrivals] + $early}]
    set partition_high [expr {[tcl::mathfunc::max {*}$partition_arrivals] + $late}]
    lappend lines [format "%s partition_registers latency min %.1f aim %.1f max %.1f ps (pin mean %.1f, own %.1f to %.1f)" \
      $corner $partition_low $partition_mean $partition_high [expr {$partition_mean - $internal}] $early $late]
    lappend lines [format "%s top_minus_partition_aim %.1f ps" $corner [expr {$top_mean - $partition_mean}]]
    set low [expr {min($top_low, $partition_low)}]
    set high [expr {max($top_high, $partition_high)}]
    lappend lines [format "%s both_levels latency min %.1f max %.1f skew %.1f ps" $corner $low $high [expr {$high - $low}]]
  }
  set report [open $build_dir/reports/${stage}_htree.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# The cells that the top tap drives
proc tap_loads {tap} {
  return [lmap iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm getInst
  }]
}

# TOP TREE LATENCY
# The top's registers are to see the clock when the partitions' registers do, at the partition pins'
# mean arrival plus the partitions' own latency. A chain of buffers right behind the top tap makes up the
# difference: buffers are added there while the top is early and taken out while it is late. The chain
# shifts every register of the tree alike, so one register measures it. refresh is the command that
# brings the wires up to date after each change.
proc match_top_latency {corner refresh} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master BUFx4_ASAP7_75t_SL
  set registers [top_register_clock_pins clk]
  set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin [partition_clock_pins] {clock_arrival_at $pin $corner}]] / 4.0}]
  set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {clock_arrival_at $pin $corner}]] / [llength $registers]}]
  set wanted [expr {$pin_mean + [partition_clock_latency $corner] - $register_mean}]
  set probe [lindex $registers 0]
  set start [clock_arrival_at $probe $corner]

  set tap [$block findInst htree_top]
  lassign [lmap value [$tap getLocation] {expr {double($value) / $dbu}}] tap_x tap_y
  set chain [lmap inst [$block getInsts] {
    if {![string match htree_delay* [$inst getName]]} continue
    $inst getName
  }]
  if {[llength $chain]} {
    unset_dont_touch [get_cells $chain]
  }
  unset_dont_touch [get_cells htree_top]

  # A delay buffer here takes about 16 ps at SS, so a gap under half of that is left alone.
  set shift 0.0
  set step 16.0
  set added 0
  set removed 0
  while {$wanted - $shift > $step / 2.0 && $added < 40} {
    set tap_net [[$tap findITerm Y] getNet]
    set index [expr {[llength $chain] + $added}]
    set location [list [expr {$tap_x + 1.0 + 0.5 * ($index % 8)}] [expr {$tap_y + 0.54 * (1 + $index / 8)}]]
    insert_buffer -net [$tap_net getName] -buffer_cell $delay_master -location $location \
      -buffer_name htree_delay -net_name htree_delayed
    incr added
    {*}$refresh
    set previous $shift
    set shift [expr {[clock_arrival_at $probe $corner] - $start}]
    set step [expr {$shift - $previous}]
  }
  while {$shift - $wanted > $step / 2.0} {
    set loads [lmap inst [tap_loads $tap] {$inst getName}]
    set first [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match htree_delay* $first]} {
      break
    }
    remove_buffers [get_cells $first]
    incr removed
    {*}$refresh
    set previous $shift
    set shift [expr {[clock_arrival_at $probe $corner] - $start}]
    set step [expr {$previous - $shift}]
  }

  # A whole buffer moves the registers by 16 to 19 ps, so the buffer at the head of the chain then takes the
  # size and threshold voltage that come nearest to the aim.
  set chain [lmap inst [$block getInsts] {
    if {![string match htree_delay* [$inst getName]]} continue
    $inst getName
  }]
  set sized ""
  set loads [tap_loads $tap]
  set head [lindex $loads 0]
  if {[llength $loads] == 1 && [string match htree_delay* [$head getName]] && abs($wanted - $shift) > 2.0} {
    set best [[$head getMaster] getName]
    set best_error [expr {abs($wanted - $shift)}]
    foreach vt {SL L R} {
      foreach size {x2 x3 x4 x5 x6f x8 x10 x12f} {
        set master [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$vt]
        if {$master eq "NULL"} continue
        $head swapMaster $master
        {*}$refresh
        set trial [expr {[clock_arrival_at $probe $corner] - $start}]
        if {abs($wanted - $trial) < $best_error} {
          set best [$master getName]
          set best_error [expr {abs($wanted - $trial)}]
        }
      }
    }
    $head swapMaster [[ord::get_db] findMaster $best]
    {*}$refresh
    set shift [expr {[clock_arrival_at $probe $corner] - $start}]
    set sized ", the first as $best"
  }

  set_dont_touch [get_cells [list htree_top {*}$chain]]
  puts [format "clock: %s off by %.1f ps, %d delay buffers added and %d removed for %.1f ps, %d in the chain%s" \
    $corner $wanted $added $removed $shift [llength $chain] $sized]
}
