source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

load_top_stage 2_floorplan $place_corners
read_top_timing_setup $sdc_file
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# CHAIN SUM REGION
# The chains' sum register is held in the first 10.8 um of the spine inside the arm. Left free, it sits
# by the north pair's energy pins and draws the CFAR's statistics and float encoders down the spine
# after it. Only the register has a name after synthesis, so the region holds it alone and its adders
# follow it. The region's rows are closed to all other cells.
set block [ord::get_db_block]
set regions [floorplan_regions]
lassign [dict get $regions spine] spine_west - spine_east
lassign [dict get $regions arm] - arm_south notch_west
set sum_region [odb::dbRegion_create $block chain_sum]
$sum_region setRegionType INCLUSIVE
odb::dbBox_create $sum_region [um_to_dbu $spine_west] [um_to_dbu $arm_south] \
  [um_to_dbu [expr {min($spine_east, $notch_west)}]] [um_to_dbu [expr {$arm_south + 10.8}]]
set sum_group [odb::dbGroup_create $sum_region chain_sum]
foreach inst [$block getInsts] {
  if {[string match u_chain_pipe.sum_* [$inst getName]]} {
    $sum_group addInst $inst
  }
}
puts "regions: [llength [$sum_group getInsts]] cells of the chain sum held where the spine enters the arm"

# SEARCH CONTROL REGION
# The scheduler's start, bank and release registers drive the control pins of all four partitions, whose
# input budget leaves the top 180 ps after the clock. Placed with the scheduler in the arm they stood about
# 300 um from the south pair's pins and missed by up to 100 ps at 625 ps after the tree. They are held in the
# spine at the mean height of the partitions' control pins, and the scheduler's logic reaches them with a
# whole cycle. None of them is read inside the scheduler but tail_start's own source, head_start.
set control_heights {}
foreach part {u_part_sw u_part_se u_part_nw u_part_ne} {
  set pin_box [[[$block findInst $part] findITerm bank_release] getBBox]
  lappend control_heights [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
}
set control_y [expr {[tcl::mathop::+ {*}$control_heights] / [llength $control_heights]}]
set control_region [odb::dbRegion_create $block search_control]
$control_region setRegionType INCLUSIVE
odb::dbBox_create $control_region [um_to_dbu $spine_west] [expr {int($control_y) - [um_to_dbu 1.08]}] \
  [um_to_dbu $spine_east] [expr {int($control_y) + [um_to_dbu 1.08]}]
set control_group [odb::dbGroup_create $control_region search_control]
foreach name {head_start tail_start search_bank bank_release} {
  foreach inst [$block getInsts] {
    if {[string match "u_search_scheduler.${name}\$*" [$inst getName]]} {
      $control_group addInst $inst
    }
  }
}
if {[llength [$control_group getInsts]] != 4} {
  error "place: found [llength [$control_group getInsts]] of the scheduler's four partition control registers"
}
puts [format "regions: the scheduler's partition control registers held in the spine at y %.2f um" \
  [expr {$control_y / [$block getDbUnitsPerMicron]}]]

# GLOBAL PLACEMENT
# Spine and arm are little used, and a lower target spreads the CFAR's clusters, which also lowers their
# local supply current.
global_placement -timing_driven -density 0.60

# ARM RESET SYNCHRONIZER
# The placer pulls the arm's reset synchronizer toward the rst_n pin at the south edge, but its release must
# reach the arm's port flops within one cycle, so its flops move beside the result port's flop. Legalizing
# finds them a free site there.
set anchor {}
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_result_queue.res_valid*} $name] && [string match DFF* [[$inst getMaster] getName]]} {
    set anchor [$inst getLocation]
  }
  if {[string match {u_arm_reset_sync.*} $name]} {
    lappend synchronizer_flops $inst
  }
}
if {$anchor eq {} || [llength $synchronizer_flops] == 0} {
  error "place: the result port's flop or the arm's reset synchronizer is missing"
}
foreach inst $synchronizer_flops {
  $inst setLocation {*}$anchor
}

# SCAN CHAINS
stitch_top_chains 32 3 reg_clk

save_stage 3_1_global

# REPAIR AND LEGALIZATION
# Every switching port gets a buffer of its own. The top's paths cross hundreds of microns between spine,
# arm and partitions, so placement repairs setup as well, not only slew and load.
estimate_parasitics -placement
buffer_ports
repair_design_with_test_ports
repair_timing -setup
detailed_placement
improve_placement

# Legalizing moves cells off the places that the repair timed, so a second round follows.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_wns > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area > $report_dir/place_area.rpt
report_cell_mix $report_dir/place_cells.rpt
report_region_use $report_dir/place_regions.rpt

save_stage 3_place
