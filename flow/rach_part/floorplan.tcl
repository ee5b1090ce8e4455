source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_physical_views
read_libraries $place_corners
read_verilog $::env(NETLIST)
link_design $design
read_timing_setup $sdc_file

# OUTLINE
# The routed partition of the frozen outline held 16,836 um2 of cells, taps and SRAMs in a core of 26,142 um2
# (64.4%), so 62% asks for 27,155 um2. The nearest core on the site and row grid is 168.70 x 160.92 um. The
# 3.19 um of added width widen both escape channels, and the logic keeps 52 um beside the 114 um of the SRAM
# row and its halo.
set core_width 168.696
set core_height 160.92
set margin 2.16
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ROW
# Two mirrored pairs along the south edge at the west corner, away from the spine. In each pair the
# pin edges face a 21.6 um escape channel that opens north toward the staging logic. The memory registers
# fill 8.8 um from each pin edge, and the 4 um between them carry the channel's wires north. Only R0 and MY are
# used, because they keep the M4 pins on their tracks.
#
# The row stands 4.32 um above the core's south edge, so the wires from the channels east past the last
# SRAM have a corridor of 16 rows of M2 and M4 tracks, and no cells, below it. With the row on the edge
# they would have only the 2.16 um die margin, which they overfill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected four $macro_master instances, found [llength $srams]"
}

set sram_width 16.72
set sram_height 84.0
set channel 21.6
set pair_gap 4.32 ;# two halos, so no row lies between the backs of the pairs
set halo 2.16
set corridor 4.32
set row_x $margin
set row_y [expr {$margin + $corridor}]
set channels {}
foreach {first second} $srams {
  place_macro -macro_name $first -location [list $row_x $row_y] -orientation MY
  set second_x [expr {$row_x + $sram_width + $channel}]
  place_macro -macro_name $second -location [list $second_x $row_y] -orientation R0
  lappend channels [list [expr {$row_x + $sram_width}] $row_y $second_x [expr {$row_y + $sram_height}]]
  set row_x [expr {$second_x + $sram_width + $pair_gap}]
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# The corridor under the row is for wires alone. Its rows stay, since they run on east of the row,
# but its taps go, and a blockage keeps every other cell out.
set corridor_box [list $margin $margin [expr {$row_x - $pair_gap + $halo}] $row_y]
lassign [lmap value $corridor_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
set corridor_taps 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $tap_cell && [$box xMin] < $x2 && [$box yMax] <= $y2} {
    odb::dbInst_destroy $inst
    incr corridor_taps
  }
}
puts "floorplan: $corridor_taps taps taken out of the corridor"

# Global placement keeps out of the escape channels, which the SRAM pins need for their wires. The
# blockages are soft, so the memory registers packed into the channel mouths and the buffers of their
# nets may stand there.
foreach box $channels {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# PINS
# All pins sit on the east edge, which faces the spine, on M4: M5 runs north, so M4 is the highest
# layer of the partition that can leave that edge. Each energy input bit stands beside its output bit,
# so in the mirrored copy across the spine the input lies level with the output that feeds it.
set edge_low $margin
set edge_span $core_height
proc edge_range {from to} {
  global edge_low edge_span
  return "right:[format %.2f [expr {$edge_low + $from * $edge_span}]]-[format %.2f [expr {$edge_low + $to * $edge_span}]]"
}

set lane_bits [llength [get_ports nrg_out_data*]]
set energy_pins {}
foreach input [bus_bits nrg_in_data $lane_bits] output [bus_bits nrg_out_data $lane_bits] {
  lappend energy_pins $input $output
}
lappend energy_pins nrg_in_valid nrg_out_valid

set stream_pins [list {*}[bus_bits smp_tdata 128] smp_tvalid smp_tlast smp_tready]
set control_pins {rst_n search_start search_bank bank_release win_ready[0] win_ready[1] win_bad[0] win_bad[1] smp_error}
set scan_pins [list scan_en scan_mode {*}[bus_bits scan_in 8] {*}[bus_bits scan_out 8]]

set_io_pin_constraint -pin_names $stream_pins -region [edge_range 0.03 0.26] -group -order
set_io_pin_constraint -pin_names $control_pins -region [edge_range 0.27 0.31] -group -order
set_io_pin_constraint -pin_names clk -region [edge_range 0.315 0.325]
set_io_pin_constraint -pin_names $energy_pins -region [edge_range 0.33 0.80] -group -order
set_io_pin_constraint -pin_names [bus_bits seq_coef 123] -region [edge_range 0.81 0.93] -group -order
set_io_pin_constraint -pin_names $scan_pins -region [edge_range 0.94 0.98] -group -order
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:* -exclude left:*

# SCAN FLOPS
swap_scan_flops scan_en

save_stage 2_1_outline
