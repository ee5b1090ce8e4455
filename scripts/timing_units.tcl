proc fail {message} {
  puts "timing units: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Any error of a step ends the session with its first line, so that no table is made from a partial design
proc step {label body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$label: [lindex [split $message \n] 0]"
  }
}

# INPUTS
set started [clock milliseconds]
set level [setting UNITS_LEVEL]
if {$level ni {rach_part rach_top}} {
  fail "UNITS_LEVEL must be rach_part or rach_top"
}
foreach name {UNITS_DB UNITS_SDC UNITS_OUT FLOW_HOME} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set db_file $::env(UNITS_DB)
set out_dir $::env(UNITS_OUT)
foreach file [list $db_file $::env(UNITS_SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

# Stages before the clock tree are timed with ideal clocks
set default_clocks [expr {[regexp {^[123]_} [file tail $db_file]] ? "ideal" : "propagated"}]
set clock_mode [setting UNITS_CLOCKS $default_clocks]
if {$clock_mode ni {ideal propagated}} {
  fail "UNITS_CLOCKS must be ideal or propagated"
}
set setup_corner SS
set power_corner TT

# The level's setup takes its constraints, build folder and thread count from the flow's variables.
set ::env(SDC_FILE) $::env(UNITS_SDC)
set ::env(BUILD_DIR) [setting BUILD_DIR [file dirname $db_file]]
set ::env(PNR_THREADS) [setting PNR_THREADS 4]
step "cannot set up $level" {
  source [file dirname [info script]]/../flow/$level/setup.tcl
}

# Files of an earlier session go first, so that a failed session leaves nothing to tabulate
file mkdir $out_dir
foreach name {summary.tsv endpoints.tsv cells.tsv masters.tsv netlist.v power.rpt power.json worst_paths.rpt} {
  file delete $out_dir/$name
}

# DESIGN
# The constraints place the port budgets at the clock arrival that is closest to the mean in every corner
# loaded, so a built tree is timed with the corners of the flow's own reports, and the power corner joins them.
set corners [list $setup_corner]
if {$clock_mode eq "propagated"} {
  set corners $signoff_corners
}
lappend corners $power_corner
step "cannot read the libraries" {
  read_libraries $corners
  if {$level eq "rach_top"} {
    read_partition_views $corners
  }
}
step "cannot read $db_file" {
  read_db $db_file
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$db_file holds no placed design"
}
if {[$block getName] ne $design} {
  fail "$db_file holds [$block getName], not $design"
}

proc timing_setup {} {
  global level sdc_file
  if {$level eq "rach_top"} {
    read_top_timing_setup $sdc_file
  } else {
    read_timing_setup $sdc_file
  }
}

# On a built tree the constraints place the port budgets at the mean clock arrival, which they measure as
# they are read. They are read before the parasitics are estimated, as in the flow's stages, and its
# reports and this table then take the same reference register.
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
step "cannot read $sdc_file" {
  timing_setup
  if {$clock_mode eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}
step "cannot estimate parasitics" {
  estimate_parasitics -placement
}

set main_clock [get_clocks -quiet clk]
if {[llength $main_clock] != 1} {
  fail "$sdc_file defines no clock clk"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# WORST SLACK
# Worst path of each path group
set worst_paths [find_timing_paths -path_delay max -scenes $setup_corner]
if {[llength $worst_paths] == 0} {
  fail "no constrained setup path at $setup_corner"
}
set worst_slack [tcl::mathfunc::min {*}[lmap path $worst_paths {get_property $path slack}]]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_full_name $clock]
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

# FAILING ENDPOINTS
# One path for each endpoint that misses setup at the slow corner, worst first. The depth counts the
# cells between the launching and the capturing instance.
set ends [lmap end [find_timing_paths -path_delay max -scenes $setup_corner -slack_max 0 -sort_by_slack \
  -group_path_count 100000000 -endpoint_path_count 1] {
  expr {[get_property $end slack] < 0.0 ? $end : [continue]}
}]
set channel [open $out_dir/endpoints.tsv w]
puts $channel "slack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock\tdepth"
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set cells [dict create]
  foreach point [get_property $end points] {
    set inst [instance_of [get_full_name [get_property $point pin]]]
    if {$inst ne ""} {
      dict set cells $inst 1
    }
  }
  foreach inst [list [instance_of $start] [instance_of $stop]] {
    dict unset cells $inst
  }
  puts $channel [join [list [format %.3f [get_property $end slack]] $start $stop \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    [dict size $cells]] \t]
}
close $channel

# The timer's own total, which the table's sum of endpoint slacks must match
step "cannot report the total negative slack" {
  if {![regexp {(-?[0-9.]+)\s*$} [string trim [command_text report_tns -max -digits 3]] -> timer_tns]} {
    error "no figure in report_tns"
  }
}
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance} -digits 1 > $out_dir/worst_paths.rpt

# CELLS AND MASTERS
# Areas come from the cell outlines. A master without signal pins is fill or a tap, ICG cells are clock
# gates, and the partition stands in at the top as a block.
set dbu [$block getDbUnitsPerMicron]
set masters [dict create]
set channel [open $out_dir/cells.tsv w]
puts $channel "instance\tmaster\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  dict set masters $master_name $master
  puts $channel [format "%s\t%s\t%.5f" [$inst getName] $master_name \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
close $channel

set channel [open $out_dir/masters.tsv w]
puts $channel "master\tkind\tpins"
dict for {master_name master} $masters {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[$mterm getName]:[string tolower [$mterm getIoType]]:[expr {[$mterm getSigType] eq "CLOCK"}]"
  }
  if {[llength $pins] == 0} {
    set kind physical
  } elseif {[string match ICG* $master_name]} {
    set kind "clock gate"
  } elseif {[$master isBlock] && $master_name eq $macro_master} {
    set kind macro
  } elseif {[$master isBlock]} {
    set kind block
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind combinational
  }
  puts $channel "$master_name\t$kind\t[join $pins { }]"
}
close $channel
step "cannot write the netlist" {
  write_verilog $out_dir/netlist.v
}

# POWER
# Typical corner, with every pin off the clock network toggling 0.1 times a clk cycle at duty 0.5 and the
# clocks at their own rate. The timer's default carries the input activity through the logic, which takes a
# gated clock as idle before the tree is built and as running after it, so release 1.2's partition read
# 24 mW at placement and 282 mW on its tree. This ranks the units; the workload's power comes from sign-off.
set activity 0.1
set duty 0.5
step "cannot report power" {
  set_power_activity -global -activity $activity -duty $duty
  report_power -scene $power_corner > $out_dir/power.rpt
  report_power -scene $power_corner -instances [get_cells *] -format json > $out_dir/power.json
}

# SUMMARY
set figures [list \
  level $level \
  database [file normalize $db_file] \
  constraints [file normalize $sdc_file] \
  clocks $clock_mode \
  clock_ports [join [lsort -unique $clock_ports] ,] \
  clk_period_ps [format %.1f [get_property $main_clock period]] \
  setup_corner $setup_corner \
  power_corner $power_corner \
  power_activity $activity \
  power_duty $duty \
  worst_slack_ps [format %.3f $worst_slack] \
  failing_endpoints [llength $ends] \
  timer_tns_ps $timer_tns \
  instances [llength [$block getInsts]] \
  session_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]]
set channel [open $out_dir/summary.tsv w]
foreach {key value} $figures {
  puts $channel "$key\t$value"
}
close $channel
puts [format "timing units: %s %s at %.0f ps, %s clocks, %d failing endpoints, worst %.1f ps, written to %s" \
  $level [file tail $db_file] [get_property $main_clock period] $clock_mode [llength $ends] $worst_slack $out_dir]
