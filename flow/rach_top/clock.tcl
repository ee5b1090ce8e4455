source [file dirname [info script]]/setup.tcl

load_top_stage 3_place $signoff_corners
read_top_timing_setup $sdc_file
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM's gate is a sink of the register tree and drives the macro's clock pin alone. It takes the
# partitions' gate cell.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach name [insts_of_master $macro_master] {
  set gate [[[[[$block findInst $name] findITerm clk] getNet] getFirstOutput] getInst]
  $gate swapMaster $gate_master
}

# H-TREE
source [file dirname [info script]]/htree.tcl

# TOP TREES
# The top's registers hang on the tap's net and reg_clk's on its port net. Both get a tree of their own
# from the same SLVT buffers as the partitions' trees, so the levels track each other across corners.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [list htree_top_tree [[$block findBTerm reg_clk] getNet]] \
  -root_buf BUFx12f_ASAP7_75t_SL -buf_list $tree_buffers {*}[flow_option CTS_ARGS]

# Port delays count from the mean clock arrival at the registers, which the constraints find only once
# the tree exists, so they are read again.
set ::clock_tree_built 1
read_top_timing_setup $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TOP TREE LATENCY
match_top_latency SS {estimate_parasitics -placement}

detailed_placement
estimate_parasitics -placement
report_top_clock cts_tree $signoff_corners

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with a little hold in hand for routing
# and the flat timing of both levels.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_top_clock cts $signoff_corners

save_stage 4_cts
