source [file dirname [info script]]/setup.tcl

load_stage 2_1_outline $place_corners

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and vertical straps on M5, which also carry the supply pins. The core has no M4
# straps: M4 runs east like the rails, and a strap there would block the via stacks of the rails beside
# it and cut them off from the grid. On M4 the grid is the SRAMs' own supply bars.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The core's M5 straps run on over each SRAM and drop onto its M4 supply bars.
define_pdn_grid -name sram -macro -cells $macro_master -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 2_floorplan
