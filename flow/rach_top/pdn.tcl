source [file dirname [info script]]/setup.tcl

load_top_stage 2_1_outline $place_corners

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE POSITION
# The spine lies between the west partitions' east edges and the east partitions' west edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_west [expr {double([[[$block findInst u_part_sw] getBBox] xMax]) / $dbu}]
set spine_east [expr {double([[[$block findInst u_part_se] getBBox] xMin]) / $dbu}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps every 2.7 and 5.4 um, M7 straps every 21.6 um, and the main grid
# on M8 and M9, whose M9 straps are the supply pins. The CFAR's dense clusters set the M5 and M6 pitches,
# since at twice these pitches their drop is beyond the top's 2%. The M7 straps are set so that
# two fall into the spine, 10.8 um either side of its center line, which stays free for the clock trunk.
# They take 8% of the spine's M7 tracks, which its north streams and chains leave spare.
# M8 and M9 are thin (0.4 ohm a square) and the bumps feed them at single points, so they carry straps of
# 2 um, the widest that the kit's rules allow, every 6.4 um on M8 and 7.2 um on M9. Narrower or sparser
# straps put the drop at the SRAMs of the arm and of the west partitions beyond the top's 2%. The M9
# offset keeps a VSS and a VDD strap centered at 11.88 and 15.08 um plus multiples of 21.6 um, where the
# bump points lie.
set spine_center [expr {($spine_west + $spine_east) / 2.0}]
set m7_pitch 21.6
set m7_set 1.632
set m7_offset [expr {fmod($spine_center - $m7_pitch / 2.0 - $m7_set / 2.0 - $core_west, $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.44
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 3.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that keep V6 and V8 arrays within the spacing rules of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supply out on M5 straps. Over them M6 and M7 take the pitches of the SRAM grid
# rather than the core's, because each partition's 95 mW comes up through these two layers. With the
# core's M7 pitch the current under the west SRAM rows has too few cuts from M7 to M6, and the top's share
# of the drop goes beyond its 2%. The top's own wires over a partition are few.
define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# SRAM GRID
# M5 straps of the SRAMs' own drop onto their M4 supply bars and meet the core's M6 straps, and M7 straps
# over each SRAM take its current up to the M8 straps. Each SRAM draws about 10 mW at sign-off (its own
# Liberty power and the 6 mW that the specification adds), four of them side by side in the arm, so both
# layers are denser than the core's. The M5 straps stay 0.12 um wide, because wider ones take a V4 array
# whose 96 nm M4 pad breaks the deck's rule M4.W.3. The grid's halo is half the rows' keep-out, so the
# core's straps still reach the rails beside the SRAMs.
define_pdn_grid -name sram -macro -cells $macro_master -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

save_stage 2_floorplan
