source [file dirname [info script]]/setup.tcl

load_top_stage 4_cts $signoff_corners
set ::clock_tree_built 1
read_top_timing_setup $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
hold_htree_layers

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so a finished run has none.
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route
report_top_clock global_route $signoff_corners

# Detailed routing starts only with setup nearly met (3% of the period), since a far miss is cheaper to
# mend before it.
set route_slack_floor 20.0
regexp {worst slack max ([-0-9.]+)} [command_text report_worst_slack -max -digits 3] -> worst
if {$worst < -$route_slack_floor} {
  error [format "route: setup misses by %.1f ps on global routes, beyond %.1f ps" [expr {-$worst}] $route_slack_floor]
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt

# FILLERS
# Fillers go in after routing. Decaps hold M1 shapes that could break spacing to the wires.
filler_placement $top_fillers
global_connect
check_placement

# REPORTS
# The database is written ahead of extraction, which drops the router's patches.
save_stage 5_route
time_extracted $build_dir/5_route.spef $signoff_corners
report_stage route
report_top_clock route $signoff_corners
