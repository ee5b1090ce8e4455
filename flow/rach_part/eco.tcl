source [file dirname [info script]]/setup.tcl

load_stage 5_route $signoff_corners
set ::clock_tree_built 1
read_timing_setup $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# EXTRACTED TIMING
# One set of extraction rules serves both corners.
time_extracted $build_dir/5_route.spef $signoff_corners
report_stage eco_before

# REPAIR
# Ports get buffers, slew drivers go to SLVT and then to a larger size or a buffer, and setup is mended by
# threshold swaps alone, because a full setup repair on the routed block moves so many cells that a large
# share of the nets must be routed again. Every cell that stands now is locked, so legalizing moves only
# the new and resized ones.
set before [layout_snapshot]
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Every port that switches must meet a buffer first. Setup repair on global routes can take a port's
# buffer out again, and buffer_ports passes over scan_en, which the functional mode holds at 0. A port
# whose net reaches anything but one buffer gets one here; a port without loads switches nothing.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# SLEW AND SETUP
# The drivers of nets over the slew limit go to SLVT first, which keeps every footprint and wire. Nets
# within a tenth of the limit then get a larger driver or a buffer, and the reroute below closes their new
# routes at the channel mouths now that the channels are wider. The functional constraints hold scan_en
# low, and the timer then leaves its buffer tree out of that repair, though sign-off checks its slew. The
# repair runs with scan_en free.
swap_slew_drivers
set eco_slew_margin 10
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence vt_swap
swap_late_paths $final_setup_margin

# HOLD
# The routed block keeps the hold margin of the earlier stages; only ends that miss hold outright get
# buffers here, since each one is a new route.
repair_timing -hold -hold_margin 0
pad_input_hold nrg_in_data* $hold_pad_cell 0 $hold_pad_reserve
lock_unchanged_cells $before LOCKED
detailed_placement
lock_unchanged_cells $before PLACED

# REROUTE
# Nets of new, resized or moved cells are routed again, with rounds for the nets that markers name.
reroute_touched $before $build_dir/reports/eco_drc.rpt

filler_placement $filler_cells
global_connect
check_placement

save_stage 5_1_eco

# REPORTS
time_extracted $build_dir/5_1_eco.spef $signoff_corners
report_stage eco
