source [file dirname [info script]]/setup.tcl

load_stage 4_cts $signoff_corners
set ::clock_tree_built 1
read_timing_setup $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# GLOBAL ROUTE
# M4 is the only horizontal layer free of rails and cell pins, and every net out of the SRAM channels
# turns onto it at the mouths, so it keeps the smallest reserve. With M2's reserve on every layer the
# route stops on overflow at the mouths and under the row. What overflow is left is against the reserve
# alone (every such gcell edge still has free tracks) and is left to the detailed router.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.2
global_route -allow_congestion -congestion_report_file $build_dir/reports/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Slew is repaired with a fifth of each limit in hand, and again after the hold buffers, because the
# reroute after the repair detours nets at the crowded channel mouths and without the margin leaves
# pins over the limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
pad_input_hold nrg_in_data* $hold_pad_cell 0 $hold_pad_reserve
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

# The slew limit is checked once more on the new routes and the nets still over it are mended.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route

# ANTENNAS
# The kit's LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build_dir/reports/route_antenna_global.rpt] > 0} {
  repair_antennas
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt

check_antennas -report_file $build_dir/reports/route_antenna.rpt

# FILLERS
# Fillers go in after routing. Decaps hold M1 shapes that could break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement

# REPORTS
# Extracted wires for the stage's figures. The database is written first, because extraction drops the
# router's patches.
save_stage 5_route
time_extracted $build_dir/5_route.spef $signoff_corners
report_stage route
