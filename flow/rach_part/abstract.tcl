source [file dirname [info script]]/setup.tcl

# One corner a session, because with several loaded every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set view_name rach_part_[string tolower $corner]

load_stage 6_final [list $corner]
set ::clock_tree_built 1
read_timing_setup $build_dir/rach_part_abstract.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# TIMING VIEW
write_timing_model -library_name $view_name -cell_name $design $build_dir/$view_name.lib

# MEAN CLOCK ARRIVAL
# The view gives only the earliest and latest clock paths. The top aims its own registers at the
# partition's mean register latency, so that the top's port budgets count from the same mean as those of
# the assembled block, where the partitions' registers are most of the registers.
set mean_file [open $build_dir/${view_name}_clock.txt w]
puts $mean_file [format %.2f [mean_clock_arrival clk]]
close $mean_file
report_checks -path_delay max -format end -group_path_count 5 > $build_dir/reports/abstract_[string tolower $corner].rpt
report_checks -path_delay min -format end -group_path_count 5 >> $build_dir/reports/abstract_[string tolower $corner].rpt

# LAYOUT VIEW
# Every layer that the partition uses is closed over its whole area, so the top reaches only the pins
# and routes over the partition above M5.
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $build_dir/rach_part.lef
}
