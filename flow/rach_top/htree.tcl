set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set htree_buffer BUFx12f_ASAP7_75t_SL
set htree_rule htree_double

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers go onto the row that holds their point and onto the site grid, in the row's orientation, and
# stay there.
proc place_htree_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set x [expr {$x - [$master getWidth] / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
  error "htree: no row takes $name at ($x, $y)"
}

proc htree_net {name driver loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# PARTITION CLOCK PINS
# The partitions are found by their master and paired by the height of their clock pins: the lower two
# form the south pair, the upper two the north pair, each pair facing across the spine.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set iterm [$inst findITerm clk]
    lassign [iterm_center $iterm] pin_x pin_y
    lappend partition_pins [list $pin_y $pin_x $iterm]
  }
}
if {[llength $partition_pins] != 4} {
  error "htree: expected four $partition_master clock pins, found [llength $partition_pins]"
}
set partition_pins [lsort -integer -index 0 $partition_pins]
set south_pins [lmap entry [lrange $partition_pins 0 1] {lindex $entry 2}]
set north_pins [lmap entry [lrange $partition_pins 2 3] {lindex $entry 2}]
set south_pin_y [lindex $partition_pins 0 0]
set north_pin_y [lindex $partition_pins 2 0]
foreach pair {{0 1} {2 3}} {
  lassign $pair first second
  if {[lindex $partition_pins $first 0] != [lindex $partition_pins $second 0]} {
    error "htree: the clock pins of a pair stand at different heights"
  }
}

# GEOMETRY
# The trunk runs up the spine's center line on M7 from the clock pin to the split. The pairs stand in R0
# and MY, so their clock pins are not mirrored about the channel between the pairs. The split therefore
# lies midway between the two pin heights, below the channel, and both arms of the H have one length.
set spine_center [expr {([lindex $partition_pins 0 1] + [lindex $partition_pins 1 1]) / 2}]
set split_y [expr {($south_pin_y + $north_pin_y) / 2}]
set arm_length [expr {$north_pin_y - $split_y}]
set stub_length [expr {abs([lindex $partition_pins 0 1] - $spine_center)}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_y [[$clock_port getBBox] yMax]
puts [format "htree: trunk at x %.3f um, split at %.2f um, arms of %.2f um, stubs of %.2f um" \
  [expr {double($spine_center) / $dbu}] [expr {double($split_y) / $dbu}] [expr {double($arm_length) / $dbu}] \
  [expr {double($stub_length) / $dbu}]]

# BUFFERS
# Each arm ends in a buffer at its pair's pin height, which drives the two facing partition clock pins
# over M6 stubs of equal length. The tap of the top's own tree stands two rows above the north arm's
# buffer on the same arm net, so its wire from the split is as long as each arm.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root [place_htree_buffer htree_root $htree_buffer $spine_center [expr {$port_y + 2 * $dbu}]]
set split [place_htree_buffer htree_split $htree_buffer $spine_center $split_y]
set south [place_htree_buffer htree_south $htree_buffer $spine_center $south_pin_y]
set north [place_htree_buffer htree_north $htree_buffer $spine_center $north_pin_y]
set top_tap [place_htree_buffer htree_top $htree_buffer $spine_center [expr {$north_pin_y + 2 * $row_height}]]

# NETS
# Every sink but the partitions leaves the port's net for the top's tap.
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $partition_master} {
    lappend top_sinks $iterm
  }
}
[$root findITerm A] connect $clock_net
set htree_nets [list \
  [htree_net htree_trunk $root [list [$split findITerm A]]] \
  [htree_net htree_arms $split [list [$south findITerm A] [$north findITerm A] [$top_tap findITerm A]]] \
  [htree_net htree_south_pair $south $south_pins] \
  [htree_net htree_north_pair $north $north_pins]]
htree_net htree_top_tree $top_tap $top_sinks
foreach inst [list $root $split $south $north $top_tap] {
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}
puts "htree: [llength $top_sinks] sinks on the top's tap"

# WIRES
# Double spacing on the tree's layers, the trunk and arms held to M7 and the pair stubs to M6 where the
# router allows it. The kit's width tables for M6 and M7 (0.032, 0.160, 0.288 um and up) have no double
# width, and the router writes such a rule as a plain taper, so the wires keep the least width.
create_ndr -name $htree_rule -width {M1:M9 *1} -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
foreach net $htree_nets {
  assign_ndr -ndr $htree_rule -net [$net getName]
}
hold_htree_layers
set htree_cells {htree_root htree_split htree_south htree_north htree_top}
set_dont_touch [get_cells $htree_cells]
set_dont_touch [get_nets [lmap net $htree_nets {$net getName}]]
