source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

load_stage 2_floorplan $place_corners
read_timing_setup $sdc_file
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# MEMORY REGISTERS
# Every SRAM input comes from a register through one inverter, and every read bit goes into a register.
# These cells are packed into the top of the escape channel beside their SRAM, in the order of their pins,
# and are held there through global placement, so that the placer pulls the staging and the writer toward
# the channel mouths. The SRAM side of each register has over 350 ps to spare, so the pin nets can run the
# length of the channel. Registers level with their pins would put the read words at the foot of the
# channel, and their nets would overfill the corridor under the row on the way east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_clearance [expr {round(2.3 * $dbu)}]
set band_width [expr {round(6.5 * $dbu)}]
set memory_cells {}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc is_inverter {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $macro_master} {
    continue
  }
  set sram_box [$sram getBBox]
  set sram_middle [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]

  # Cells of each pin, from the pin outward. All signal pins lie on one edge.
  set chains {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[$iterm isClocked] || [$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set side [expr {$pin_x > $sram_middle ? 1 : -1}]
    set chain {}
    if {[$iterm getIoType] eq "INPUT"} {
      set driver [[$net getFirstOutput] getInst]
      lappend chain $driver
      if {[is_inverter $driver]} {
        set source [[[$driver findITerm A] getNet] getFirstOutput]
        if {$source ne "NULL" && [is_register [$source getInst]]} {
          lappend chain [$source getInst]
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $sram && [is_register [$load getInst]]} {
          lappend chain [$load getInst]
        }
      }
    }
    lappend chains [list $pin_y $chain]
  }

  # Rows filled from the top of the channel down, highest pin first
  set x_edge [expr {$pin_x + $side * $pin_clearance}]
  set x_limit [expr {$x_edge + $side * $band_width}]
  set y [expr {[$sram_box yMax] - $row_height}]
  set x $x_edge
  foreach entry [lsort -integer -decreasing -index 0 $chains] {
    set chain [lindex $entry 1]
    set chain_width 0
    foreach inst $chain {
      incr chain_width [[$inst getMaster] getWidth]
    }
    if {$side * ($x + $side * $chain_width - $x_limit) > 0} {
      set y [expr {$y - $row_height}]
      set x $x_edge
    }
    foreach inst $chain {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$side > 0 ? $x : $x - $width}] $y
      $inst setPlacementStatus FIRM
      lappend memory_cells $inst
      set x [expr {$x + $side * $width}]
    }
  }
}
puts "place: [llength $memory_cells] memory register cells at the channel mouths"

# GLOBAL PLACEMENT
# The placer's own resizing is off, because its timing-driven passes move most SLVT and LVT cells to RVT
# and leave setup far short, where the repairs after placement close it. A density of 0.80 keeps the
# engines close to the sign and tap registers that all of them read, and a lower one leaves the repair
# short of setup.
#
# Every SRAM net leaves its channel northward and turns east along the band just above the SRAM row. At
# full density there the horizontal layers overflow at the mouths, and the detailed router detours the
# nets so far that pins break the slew limit. Global placement keeps at most half of that band for cells.
# The blockage is taken away after it, since the taps that stand in the band fail the legality check
# under a blockage, and the repairs after it add few cells.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend sram_boxes [$inst getBBox]
  }
}
set row_top [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]
set row_west [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]]
set mouth_band 6.48
set mouth_density 50
set band [create_blockage -max_density $mouth_density -region [list [expr {$row_west / double($dbu)}] \
  [expr {$row_top / double($dbu)}] [expr {$row_east / double($dbu)}] [expr {$row_top / double($dbu) + $mouth_band}]]]

global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.80
odb::dbBlockage_destroy $band

foreach inst $memory_cells {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
stitch_scan_chains [scan_flops] 0 8

save_stage 3_1_global

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -max > $report_dir/place_worst_slack.rpt
report_wns > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area > $report_dir/place_area.rpt
report_cell_mix $report_dir/place_cells.rpt

save_stage 3_place
