set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(PNR_THREADS)

# CELL CHOICE
# The platform bars the smallest drives and the scan and gate cells; DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set filler_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set macro_master fakeram_256x128

# LIBRARIES BY CORNER
proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The memory has one typical view, which serves every corner under a wider derate.
  lappend files $lib_dir/fakeram_256x128.lib
  return $files
}

proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach file [corner_libraries [lindex $corners 0]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_views {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
}

# TIMING SETUP
proc read_timing_setup {sdc} {
  global platform_dir dont_use_cells macro_master
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro_master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro_master]
  set_dont_use $dont_use_cells
}

# STAGE DATABASES
proc load_stage {name corners} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# CELL COUNTS
# Counts exclude taps, fillers and macros; the SLVT share is held to the specification's limit.
proc report_cell_mix {file_name} {
  set counts [dict create R 0 L 0 SL 0]
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set lines [list "cells $total" "registers $flops"]
  dict for {vt count} $counts {
    lappend lines [format "vt %-2s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  set report [open $file_name w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# FLOW OPTIONS
# Options that only some tools take come from the environment, set in the tool layer.
proc flow_option {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# TEXT HELPERS
proc command_text {args} {
  with_output_to_variable text $args
  return $text
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# WORST SLACK OVER PATH GROUPS
# The timer lists slack by path group (clk, reg_clk, path delay, asynchronous), and the stage summary takes the
# worst of them all. A line that is not a group and its slack gives NA, which the route gate fails.
proc worst_group_slack {side corner} {
  set text [command_text report_checks -path_delay $side -corner $corner -format slack_only]
  set worst {}
  set in_table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^-+(\s+-+)*$} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table} {
      continue
    }
    if {![regexp {^\S.*\s(-?[0-9]+(\.[0-9]+)?)$} $line -> slack]} {
      return NA
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return NA
  }
  return $worst
}

# STAGE REPORTS
# Setup at the slow corner and hold at the fast one, with area, hold buffers, Vt mix and the clock tree.
proc report_stage {stage} {
  global build_dir
  set dir $build_dir/reports
  file mkdir $dir
  set prefix $dir/$stage

  report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded > ${prefix}_setup.rpt
  report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
  report_clock_latency -corner SS > ${prefix}_clock.rpt
  report_clock_latency -corner FF >> ${prefix}_clock.rpt
  report_clock_skew -corner SS >> ${prefix}_clock.rpt
  report_clock_skew -hold -corner FF >> ${prefix}_clock.rpt
  report_cell_mix ${prefix}_cells.rpt

  set lines {}
  foreach {label side corner} {setup max SS hold min FF} {
    lappend lines "${label}_worst_$corner [worst_group_slack $side $corner]"
  }
  lappend lines "setup_tns [string trim [command_text report_tns -max]]"
  lappend lines "hold_tns [string trim [command_text report_tns -min]]"
  lappend lines [string trim [command_text report_design_area]]

  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "hold_buffers %d area_um2 %.1f share %.2f%%" $hold_count $hold_area \
    [expr {100.0 * $hold_area / max($cell_area, 1.0)}]]

  set drc_file $dir/${stage}_drc.rpt
  if {[file exists $drc_file]} {
    set markers [regexp -all -line {^\s*violation type:} [read_text $drc_file]]
    lappend lines "router_drc_markers $markers"
  }

  set report [open ${prefix}_summary.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# EXTRACTED PARASITICS
# The timer reads extracted parasitics only from SPEF, one copy for each corner.
proc time_extracted {spef_file corners} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# ECO BOOKKEEPING
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [dict create masters $masters places $places nets $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells that kept their footprint and place are locked (LOCKED) or freed again (PLACED); fixed ones stay.
proc lock_unchanged_cells {snapshot status} {
  set masters [dict get $snapshot masters]
  set places [dict get $snapshot places]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || ![same_footprint [dict get $masters $name] [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict get $places $name] ne [$inst getLocation]} {
      continue
    }
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  return $count
}

# A threshold swap keeps the cell's layout but for its implant, so only the name's flavour differs.
proc same_footprint {master_name other_name} {
  set pattern {_ASAP7_75t_(R|L|SL)$}
  return [expr {[regsub $pattern $master_name {}] eq [regsub $pattern $other_name {}]}]
}

# Nets that are new, changed their pins, or reach a cell that was resized or moved
proc touched_nets {snapshot} {
  set masters [dict get $snapshot masters]
  set places [dict get $snapshot places]
  set nets [dict get $snapshot nets]
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![same_footprint [dict get $masters $inst_name] [[$inst getMaster] getName]] || [dict get $places $inst_name] ne [$inst getLocation]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

# EFFORT
# The layout tool's own effort setting, where it has one, comes from the environment. It is not kept in the
# database, so every stage sets it again. At 625 ps the tree's repair at the higher effort closed the
# partition's placed paths, which the default left 13 ps short.
set effort_command [flow_option EFFORT_COMMAND]
if {$effort_command ne ""} {
  {*}$effort_command
}
