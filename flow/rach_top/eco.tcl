source [file dirname [info script]]/setup.tcl

load_top_stage 5_route $signoff_corners
set ::clock_tree_built 1
read_top_timing_setup $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
hold_htree_layers

# EXTRACTED TIMING
time_extracted $build_dir/5_route.spef $signoff_corners
report_stage eco_before

# REPAIR
# The delay chain behind the top tap was sized on estimates, so it is trimmed again on extracted wires.
# Setup is aimed 12 ps past zero, because flat timing counts the port budgets from the mean clock arrival
# over the registers of both levels, and at 625 ps it read the top's port paths up to 8 ps worse than the
# top's own timing did (res_ready into the result queue, whose registers stand 7 ps before that mean).
# Hold needs only what the flat timing of both levels takes off, so its margin is half that of the earlier
# stages. Hold buffers can land on a port path that had just met setup, so the late paths are swapped to SLVT
# once more after them.
set eco_setup_margin 12
set before [layout_snapshot]
remove_fillers
global_route -start_incremental
match_top_latency SS {}
repair_design_with_test_ports
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}]
swap_late_paths $eco_setup_margin [expr {$hold_margin / 2.0}]

# Every cell that stood before the repair is locked, so legalizing moves only the cells that it added or
# resized.
lock_unchanged_cells $before LOCKED
detailed_placement
lock_unchanged_cells $before PLACED

# REROUTE
# Wires of every net whose pins were added, removed, resized or moved are taken up and routed again.
set touched [touched_nets $before]
puts "eco: [llength $touched] nets rerouted"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt

filler_placement $top_fillers
global_connect
check_placement

save_stage 5_1_eco

# REPORTS
time_extracted $build_dir/5_1_eco.spef $signoff_corners
report_stage eco
report_top_clock eco $signoff_corners
