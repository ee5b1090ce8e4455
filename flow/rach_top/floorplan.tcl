source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_physical_views
read_lef $::env(ABSTRACT_DIR)/rach_part.lef
read_libraries $place_corners
read_partition_views $place_corners
read_verilog $::env(NETLIST)
link_design $design

# SCAN FLOPS
# The swap comes before the constraints are read, so that they name the new flops.
swap_scan_flops scan_en
read_timing_setup $sdc_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

# OUTLINE
# The partition's view gives the sizes. Across the body stand two partitions and the 40.2 um spine between
# their pin edges, with margins of 4.32 um. The die is 1.3 times as tall as wide, on the 2.16 um grid that
# rows and M4 tracks share. The body is the south 0.7 of the height and holds two partitions, and what is
# left over goes to the south margin, the channel between the pairs and the gap under the arm, about 10 um
# each. The notch takes the north-east 0.45 of the width and 0.3 of the height.
set part_master [[ord::get_db] findMaster $partition_master]
set dbu [$block getDbUnitsPerMicron]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

set margin 4.32
set spine_width [snap 40.0 0.432]
set spine_west [expr {$margin + $part_width}]
set spine_east [expr {$spine_west + $spine_width}]
set spine_center [expr {($spine_west + $spine_east) / 2.0}]
set die_width [snap [expr {$spine_east + $part_width + $margin}] 0.054]
set die_height [snap [expr {1.3 * $die_width}] 2.16]
set arm_south [snap [expr {0.7 * $die_height}] 2.16]
set notch_west [snap [expr {0.55 * $die_width}] 0.054]

set body_gap [expr {($arm_south - 2 * $part_height) / 3.0}]
set south_row_y [snap $body_gap 2.16]
set north_row_y [snap [expr {$south_row_y + $part_height + $body_gap}] 2.16]
foreach gap [list $south_row_y [expr {$north_row_y - $south_row_y - $part_height}] \
               [expr {$arm_south - $north_row_y - $part_height}]] {
  if {$gap > 12.0 || $gap < 0.0} {
    error "floorplan: a body channel of $gap um is outside 0 to 12 um"
  }
}

set core_margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, arm from y %.3f, notch from x %.3f, spine %.3f to %.3f" \
  $die_width $die_height $arm_south $notch_west $spine_west $spine_east]

# PARTITIONS
# Heads in the west, tails in the east, so each neighbour add crosses the spine once. The west pair stands
# in R0 with its pins on the east edge and the east pair in MY, so mirrored pins meet at the same height.
set partitions [dict create \
  u_part_sw [list $margin $south_row_y R0] \
  u_part_nw [list $margin $north_row_y R0] \
  u_part_se [list $spine_east $south_row_y MY] \
  u_part_ne [list $spine_east $north_row_y MY]]
dict for {name spot} $partitions {
  lassign $spot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ARM SRAMS
# The energy store's four SRAMs stand in one row at the north edge of the arm, centered between the west
# edge and the spine. Each bank is a mirrored pair whose pin edges face a 20 um escape channel that opens
# south toward the CFAR logic.
set srams [insts_of_master $macro_master]
if {[llength $srams] != 4} {
  error "floorplan: expected four $macro_master instances, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster $macro_master]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel 20.0
set pair_gap 4.32
set halo 2.16
set row_width [expr {4 * $sram_width + 2 * $channel + $pair_gap}]
set row_x [snap [expr {($spine_west - $row_width) / 2.0}] 0.432]
set row_y [snap [expr {$die_height - 2 * $core_margin - $halo - $sram_height}] 2.16]
set channels {}
foreach {first second} $srams {
  place_macro -macro_name $first -location [list $row_x $row_y] -orientation MY -exact
  set second_x [expr {$row_x + $sram_width + $channel}]
  place_macro -macro_name $second -location [list $second_x $row_y] -orientation R0 -exact
  lappend channels [list [expr {$row_x + $sram_width}] $row_y $second_x [expr {$row_y + $sram_height}]]
  set row_x [expr {$second_x + $sram_width + $pair_gap}]
}
foreach sram $srams {
  [$block findInst $sram] setPlacementStatus FIRM
}

# ROWS
# Standard cells live only in the spine and the arm. Rows elsewhere are removed, so the margins, the
# channels around the partitions and the notch hold no cells and need no taps.
proc keep_rows_in {boxes} {
  set block [ord::get_db_block]
  set kept 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_box [$row getBBox]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orientation [$row getOrient]
    set piece 0
    foreach box $boxes {
      lassign [lmap value $box {um_to_dbu $value}] x1 y1 x2 y2
      if {[$row_box yMin] < $y1 || [$row_box yMax] > $y2} {
        continue
      }
      set first [expr {max($x, $x + (($x1 - $x + $site_width - 1) / $site_width) * $site_width)}]
      set last [expr {min([$row_box xMax], $x + (($x2 - $x) / $site_width) * $site_width)}]
      set sites [expr {($last - $first) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$piece $site $first $y $orientation HORIZONTAL $sites $site_width
        incr piece
        incr kept
      }
    }
    odb::dbRow_destroy $row
  }
  puts "floorplan: $kept row pieces kept"
}
set core_top [expr {$die_height - $core_margin}]
# The spine's rows stop at the notch's west edge, whose obstruction would cut their rails short.
set spine_box [list $spine_west $core_margin [expr {min($spine_east, $notch_west)}] $arm_south]
set arm_box [list $core_margin $arm_south $notch_west $core_top]
keep_rows_in [list $spine_box $arm_box]

# NOTCH
# The fronthaul receiver takes the north-east corner. The tools want a rectangle, so a placement
# blockage and an obstruction on every routing layer cover it.
set notch [list $notch_west $arm_south $die_width $die_height]
create_blockage -region $notch
lassign [lmap value $notch {um_to_dbu $value}] x1 y1 x2 y2
# The supply rail on the arm's south row line ends at the notch's corner, and its end would face the
# M1 and M2 obstructions within the end-of-line keepout, so those two start 0.108 um higher.
set rail_clearance [um_to_dbu 0.108]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set bottom [expr {[$layer getName] in {M1 M2} ? $y1 + $rail_clearance : $y1}]
    odb::dbObstruction_create $block $layer $x1 $bottom $x2 $y2
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# The SRAM pins need the escape channels for their wires.
foreach box $channels {
  create_blockage -region $box -soft
}

# PINS
# Streams, clock and reset enter the south edge within 40 um of the spine's center. The heads' antennas
# (0 and 2) stand west of the center and the tails' (1 and 3) east of it. The south pair's streams are on
# M5 and the north pair's, which run the length of the spine, on M7 above them. Clock and reset stand at
# the center, where the clock trunk starts.
proc stream_pins {antenna} {
  return [list {*}[bus_bits ant${antenna}_tdata 128] ant${antenna}_tvalid ant${antenna}_tlast ant${antenna}_tready]
}

# Pins go west to east from x_start in steps of a whole number of the layer's tracks.
proc place_south_row {pins layer_name x_start tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  lassign [$grid getGridX] track_offset second_track
  set track_pitch [expr {$second_track - $track_offset}]
  set track [expr {int(ceil(($x_start * $dbu - $track_offset) / $track_pitch))}]
  foreach pin $pins {
    set x [expr {double($track_offset + $track * $track_pitch) / $dbu}]
    place_pin -pin_name $pin -layer $layer_name -location [list [format %.3f $x] 0] -force_to_die_boundary
    incr track $tracks
  }
}

place_south_row {clk} M7 $spine_center 1
place_south_row {rst_n} M5 [expr {$spine_center + 0.48}] 1
place_south_row [stream_pins 0] M5 [expr {$spine_center - 39.0}] 6
place_south_row [stream_pins 2] M7 [expr {$spine_center - 35.0}] 4
place_south_row [stream_pins 1] M5 [expr {$spine_center + 1.5}] 6
place_south_row [stream_pins 3] M7 [expr {$spine_center + 1.5}] 4

# Descriptors, results, registers and scan use the arm's west edge, the register port at the north end
# beside the register file and scan at the south end toward the partitions. The SoC's floorplan holds these
# pins where release 1.1 put them, so each group starts at that height and its pins stand four M4 tracks
# apart, so that the pins of a bus do not crowd the first cells behind them. reg_irq, added in release 1.2,
# follows the register port's last pin.
proc place_west_column {pins y_start tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridY] track_offset second_track
  set track_pitch [expr {$second_track - $track_offset}]
  set track [expr {int(ceil(($y_start * $dbu - $track_offset) / $track_pitch))}]
  foreach pin $pins {
    set y [expr {double($track_offset + $track * $track_pitch) / $dbu}]
    place_pin -pin_name $pin -layer M4 -location [list 0 [format %.3f $y]] -pin_size {0.084 0.024} \
      -force_to_die_boundary -placed_status
    incr track $tracks
  }
}

set scan_pins [list scan_en scan_mode {*}[bus_bits scan_in 36] {*}[bus_bits scan_out 36]]
set result_pins [list {*}[bus_bits res_data 128] res_valid res_ready]
set descriptor_pins [list {*}[bus_bits desc_data 64] desc_valid desc_ready]
set register_pins [list reg_clk reg_rst_n reg_req reg_we {*}[bus_bits reg_addr 12] {*}[bus_bits reg_wdata 32] \
  reg_ack {*}[bus_bits reg_rdata 32] reg_irq]
place_west_column $scan_pins 365.340 4
place_west_column $result_pins 397.404 4
place_west_column $descriptor_pins 447.708 4
place_west_column $register_pins 473.436 4

save_stage 2_1_outline
