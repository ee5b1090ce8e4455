proc fail {message} {
  puts "flat views: FAIL $message"
  exit 1
}

foreach name {FLAT_VIEW_DB FLAT_VIEW_NETLIST FLAT_VIEW_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set input $::env(FLAT_VIEW_DB)
set netlist $::env(FLAT_VIEW_NETLIST)
set spef $::env(FLAT_VIEW_SPEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
# The slow corner serves here, since estimates take only wire values from the platform.
set lib_files [glob -nocomplain $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_SS_nldm_220123.lib $lib_dir/fakeram_256x128.lib]
if {[llength $lib_files] != 16} {
  fail "expected 16 slow-corner Liberty files in $lib_dir, found [llength $lib_files]"
}
foreach file $lib_files {
  read_liberty $file
}

# LAYOUT
if {![file readable $input]} {
  fail "cannot read $input"
}
if {[file extension $input] eq ".def"} {
  set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lef_files $lef_dir/fakeram_256x128.lef
  if {[info exists ::env(FLAT_VIEW_LEFS)]} {
    lappend lef_files {*}$::env(FLAT_VIEW_LEFS)
  }
  foreach file $lef_files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    read_lef $file
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
puts "flat views: [$block getName] from $input, [llength [$block getInsts]] instances"

# NETLIST
# Cells without signal pins (taps, fill and decaps) carry no logic and are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist

# ESTIMATED PARASITICS
# The clock nets take M5's values, as the flow's clock tree stage does.
if {$spef ne "none"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
  if {![file exists $spef]} {
    fail "no parasitics written to $spef"
  }
}
puts "flat views: wrote $netlist and $spef"
