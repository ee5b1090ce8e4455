source [file dirname [info script]]/setup.tcl

load_stage 5_1_eco $signoff_corners
set ::clock_tree_built 1
read_timing_setup $sdc_file
set_propagated_clock [all_clocks]

# THRESHOLD SWAPS ON EXTRACTED WIRES
# The rerouted block is timed on its own extraction, and late paths get faster cells of the same
# footprint, which keep every wire. They aim 5 ps past zero, because flat timing reads a partition's paths
# a few picoseconds worse than the partition's own timing does.
foreach corner $signoff_corners {
  read_spef -corner $corner $build_dir/5_1_eco.spef
}
repair_timing -setup -sequence vt_swap -setup_margin $final_setup_margin
swap_late_paths $final_setup_margin

# SLEW ON EXTRACTED WIRES
# A net that the reroute has lengthened can come out over the kit's 320 ps slew limit. Its driver goes to SLVT
# if the net is within a tenth of the limit. A buffer or inverter that is SLVT already and still drives a net
# that close gets a larger size instead: only those cells are legalized, with every other cell locked, and
# only their nets are routed again, so no path but theirs changes. The scan enable's tree is checked too, so
# scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_max_transition 288 [current_design]
swap_slew_drivers
set upsizes [slew_upsizes]
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports scan_en]
puts "slew: [llength $upsizes] drivers to a larger size"
if {[llength $upsizes] > 0} {
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set before [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  foreach upsize $upsizes {
    lassign $upsize driver master_name
    puts "slew: [$driver getName] [[$driver getMaster] getName] -> $master_name"
    $driver swapMaster [[ord::get_db] findMaster $master_name]
  }
  lock_unchanged_cells $before LOCKED
  detailed_placement
  lock_unchanged_cells $before PLACED
  reroute_touched $before $build_dir/reports/final_route_drc.rpt
  filler_placement $filler_cells
  global_connect
}

# CHECKS
check_placement
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
check_antennas -report_file $build_dir/reports/final_antenna.rpt

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog $build_dir/6_final.v
time_extracted $build_dir/6_final.spef $signoff_corners

# REPORTS
report_stage final
