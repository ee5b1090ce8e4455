source [file dirname [info script]]/setup.tcl

load_top_stage 5_1_eco $signoff_corners
set ::clock_tree_built 1
read_top_timing_setup $sdc_file
set_propagated_clock [all_clocks]

# THRESHOLD SWAPS ON EXTRACTED WIRES
# The ECO's reroute takes back part of its setup margin on the stream paths up the spine, so late paths get
# SLVT cells of the same footprint, which keep every wire. They aim 20 ps past zero, because flat timing read
# the stream ports' paths about 10 ps worse than the top's own timing after the ECO (run signoff-8). A swap
# keeps the hold margin of the ECO's hold repair.
set final_setup_margin 20
foreach corner $signoff_corners {
  read_spef -corner $corner $build_dir/5_1_eco.spef
}
swap_late_paths $final_setup_margin [expr {$hold_margin / 2.0}]

# CHECKS
check_placement
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog $build_dir/6_final.v
time_extracted $build_dir/6_final.spef $signoff_corners

# REPORTS
report_stage final
report_top_clock final $signoff_corners
