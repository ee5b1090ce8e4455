source [file dirname [info script]]/setup.tcl

load_stage 3_place $signoff_corners
read_timing_setup $sdc_file
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# PORT BUFFERS
# Every port that switches meets a buffer first, so its load and drive are the same whatever the
# logic behind it becomes.
buffer_ports -inputs -outputs

# CLOCK GATES
# One gate clocks most of the registers, and as the kit's smallest cell in RVT it drives the whole gated
# tree, so it takes the strongest plain SLVT gate of the same function. Each SRAM's gate drives the macro's clock
# pin alone and is a sink of the register tree like the other gates, so the tree builder puts no SRAM on a macro
# tree of its own.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# CLOCK TREE
# M5 wire values for the tree, since the platform's clock estimate is far above M5's resistance. SLVT
# buffers keep the insertion delay well inside its budget.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {*}[flow_option CTS_ARGS]

# Port delays count from the mean clock arrival at the registers, which the constraints find only once
# the tree exists, so they are read again.
set ::clock_tree_built 1
read_timing_setup $sdc_file
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold is padded a little past zero at both corners for what routing and the top's flat timing take off.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
pad_input_hold nrg_in_data* $hold_pad_cell 0 $hold_pad_reserve
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

save_stage 4_cts
