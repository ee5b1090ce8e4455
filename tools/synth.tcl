set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set top $::env(SYNTH_TOP)
set report_dir $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# RVT comes first, so it sets the time unit; the memory view, in ns, comes last.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
foreach vt {RVT LVT SLVT} {
  read_liberty -dont_use $dont_use [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach lib [split $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# WIRES
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
source $platform_dir/setRC.tcl

# DESIGN RULES
# Registers keep their names and polarity, and constant or equal ones stay, so that the register-level
# checks can pair each of them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set blackboxes {}
foreach module [split $::env(SYNTH_BLACKBOXES)] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}[split $::env(SYNTH_SOURCES)]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high

# REPORTS
report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_estimate > $report_dir/synth_estimate.rpt
report_checks -path_count 20 > $report_dir/synth_checks.rpt
write_netlist $::env(SYNTH_NETLIST)
