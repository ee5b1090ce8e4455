# RESULTS
set failures 0
set passes 0

proc report_item {ok item figure} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS  %-26s %s" $item $figure]
  } else {
    incr failures
    puts [format "FAIL  %-26s %s" $item $figure]
  }
}

proc note {item figure} {
  puts [format "NOTE  %-26s %s" $item $figure]
}

proc finish {} {
  global failures passes mode corner
  puts "flat timing $mode $corner: $passes passed, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

# An item whose code throws fails with the message, so an unreadable report never passes.
proc run_item {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item 0 $item "cannot be checked: [lindex [split $message \n] 0]"
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {value} {
  return [format %.1f $value]
}

# Printed output of a command. OpenSTA's own redirection is taken where it exists, since its
# with_output_to_variable does not catch every report.
proc capture {args} {
  if {[info commands ::sta::redirect_string_begin] eq ""} {
    with_output_to_variable text $args
    return $text
  }
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# INPUTS
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  set mode [expr {$mode eq "" ? "?" : $mode}]
  set corner [expr {$corner eq "" ? "?" : $corner}]
  report_item 0 inputs "FLAT_MODE must be func or shift and FLAT_CORNER SS, TT or FF"
  finish
}

set lib_dir [setting FLAT_LIB_DIR [setting FLOW_HOME ""]/platforms/asap7/lib/NLDM]
set sdc_file [setting FLAT_SDC constraints/rach_top_$mode.sdc]
set out_dir [setting FLAT_OUT build/flat/${mode}_$corner]
set part_netlist [setting FLAT_PART_NETLIST ""]
set top_netlist [setting FLAT_TOP_NETLIST ""]
# A SPEF path may hold {corner}, and the word none times that level without parasitics
set part_spef [string map [list "{corner}" $corner] [setting FLAT_PART_SPEF ""]]
set top_spef [string map [list "{corner}" $corner] [setting FLAT_TOP_SPEF ""]]
set partitions [setting FLAT_PARTITIONS {u_part_sw u_part_se u_part_nw u_part_ne}]
set top_tap [setting FLAT_TOP_TAP htree_top/Y]
set sram_master [setting FLAT_SRAM_MASTER fakeram_256x128]
set sram_clock_pin [setting FLAT_SRAM_CLOCK_PIN clk]
set sram_count [setting FLAT_SRAM_COUNT 20]
set gate_pattern [setting FLAT_CLOCK_GATES ICG*]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]
set main_clock clk

# Limits in ps
set max_latency [setting FLAT_MAX_LATENCY 646]
set max_skew [setting FLAT_MAX_SKEW 120]
set max_tap_spread [setting FLAT_MAX_TAP_SPREAD 15]
set max_port_offset [setting FLAT_MAX_PORT_OFFSET 30]

# Every Vt flavour that the flow uses, and the SRAM's typical view
set lib_files {}
foreach vt {RVT LVT SLVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend lib_files $lib_dir/fakeram_256x128.lib

set missing {}
foreach {label file} [list FLAT_PART_NETLIST $part_netlist FLAT_TOP_NETLIST $top_netlist \
    FLAT_PART_SPEF $part_spef FLAT_TOP_SPEF $top_spef sdc $sdc_file] {
  if {$file eq ""} {
    lappend missing "$label (not set)"
  } elseif {$file ne "none" && ![file readable $file]} {
    lappend missing $file
  }
}
foreach file $lib_files {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report_item 0 inputs "missing: [join $missing {, }]"
  finish
}
file mkdir $out_dir

# Read errors are fatal, because every later item would judge a partial design
proc read_or_finish {label body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item 0 inputs "$label: [lindex [split $message \n] 0]"
    finish
  }
}

foreach file $lib_files {
  read_or_finish "cannot read $file" {read_liberty $file}
}
read_or_finish "cannot read $top_netlist" {read_verilog $top_netlist}
read_or_finish "cannot read $part_netlist" {read_verilog $part_netlist}
read_or_finish "cannot link rach_top" {
  if {![link_design rach_top]} {
    error "link_design failed"
  }
}

foreach partition $partitions {
  if {[llength [get_cells -quiet $partition]] != 1 && [llength [get_cells -quiet $partition/*]] == 0} {
    report_item 0 inputs "no instance $partition in the linked design"
    finish
  }
}

# Parasitics are read before the constraints, whose port budgets measure the clock tree, and again after
# them, because a load set later is timed wrongly until they are read anew.
proc read_parasitics {} {
  global top_spef part_spef partitions
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  if {$part_spef ne "none"} {
    foreach partition $partitions {
      read_spef -path $partition $part_spef
    }
  }
}
read_or_finish "cannot read parasitics" {read_parasitics}

set ::clock_tree_built [expr {!$ideal_clocks}]
read_or_finish "cannot read $sdc_file" {read_sdc $sdc_file}
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
read_or_finish "cannot read parasitics again" {read_parasitics}

set register_pins [all_registers -edge_triggered -clock_pins]
report_item 1 inputs "[llength [get_cells -hierarchical *]] instances, [llength $register_pins] register clock pins; $top_netlist, $part_netlist under [join $partitions {, }], $sdc_file"

# PARASITICS
# A driver without parasitics counts only where its net has a load and carries a signal, so unloaded nets and the
# outputs of tie cells are left out.
run_item parasitics {
  if {$top_spef eq "none" || $part_spef eq "none"} {
    report_item 0 parasitics "none read for [expr {$top_spef eq "none" ? "the top" : "the partitions"}]; wires count as ideal"
  } else {
    set text [capture report_parasitic_annotation -report_unannotated]
    set loaded {}
    set partial {}
    set unloaded 0
    set constant 0
    set section ""
    foreach line [split $text \n] {
      set name [string trim $line]
      if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
        set section [expr {$part eq "" ? "none" : "partial"}]
        continue
      }
      if {$name eq ""} {
        continue
      }
      if {$section eq "partial"} {
        lappend partial $name
        continue
      }
      if {$section ne "none"} {
        error "unexpected line '$name' in report_parasitic_annotation"
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        if {[string match TIE* [get_property [$pin instance] ref_name]]} {
          incr constant
          continue
        }
        set loads 0
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
          if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} {
            incr loads
          }
        }
        if {$loads > 0} {
          lappend loaded $name
        } else {
          incr unloaded
        }
        continue
      }
      # A top-level input port's net carries the port's name
      if {[llength [get_ports -quiet $name]] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
        incr unloaded
        continue
      }
      lappend loaded $name
    }
    if {$section eq ""} {
      error "report_parasitic_annotation printed no count"
    }
    set figure "[llength $loaded] loaded drivers without parasitics, [llength $partial] with them in part"
    foreach names [list $loaded $partial] {
      if {[llength $names] > 0} {
        append figure " ([join [lrange $names 0 2] {, }])"
      }
    }
    report_item [expr {[llength $loaded] == 0 && [llength $partial] == 0}] parasitics \
      "$figure; $unloaded unloaded nets and $constant tie outputs left out"
  }
}

# CLOCKED REGISTERS
# Each register's latency is taken midway between its early and late arrival, and its insertion delay at the
# late one. SRAMs are counted apart from the registers, and clock gates are no sinks of the tree.
proc is_sink {pin} {
  global sram_master gate_pattern
  set master [get_property [$pin instance] ref_name]
  return [expr {$master ne $sram_master && ![string match $gate_pattern $master]}]
}

proc clock_arrival {pin clock} {
  set text [capture report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc level_of {pin_name} {
  global partitions
  foreach partition $partitions {
    if {[string match $partition/* $pin_name]} {
      return $partition
    }
  }
  return top
}

set latencies [dict create]
set register_of [dict create]
set unclocked {}
run_item "clocked registers" {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [clock_arrival $pin $name]
      if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      lassign $arrival early late
      dict set register_of [get_full_name [$pin instance]] [get_full_name $pin]
      if {[is_sink $pin]} {
        dict set latencies $name [get_full_name $pin] [list [expr {($early + $late) / 2.0}] $late]
      }
    }
  }
  set clocked 0
  dict for {name pins} $latencies {
    incr clocked [dict size $pins]
  }
  set sinks [llength [lmap pin $register_pins {expr {[is_sink $pin] ? $pin : [continue]}}]]
  report_item [expr {[llength $unclocked] == 0 && $clocked == $sinks && $clocked > 0}] "clocked registers" \
    "$clocked of $sinks register clock pins have a rising arrival; [llength $unclocked] without [lrange $unclocked 0 2]"
}

# SRAM CLOCK PINS
# The SRAMs' clock pins are sinks of the same tree. They are found by master and pin name, because a buffer or a
# clock gate may stand in front of each.
set sram_latencies [dict create]
run_item "SRAM clock pins" {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *]
  set by_level [dict create]
  set unclocked_srams {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $sram_clock_pin"]
    if {[llength $pin] != 1} {
      error "[get_full_name $cell] has no pin $sram_clock_pin"
    }
    set pin_name [get_full_name $pin]
    dict incr by_level [level_of $pin_name]
    set arrival [clock_arrival $pin $main_clock]
    if {$arrival eq ""} {
      lappend unclocked_srams $pin_name
      continue
    }
    lassign $arrival early late
    dict set sram_latencies $pin_name [list [expr {($early + $late) / 2.0}] $late]
  }
  set counts [lmap {level count} $by_level {format "%s %d" $level $count}]
  report_item [expr {[llength $cells] == $sram_count && [dict size $sram_latencies] == $sram_count}] "SRAM clock pins" \
    "[dict size $sram_latencies] of [llength $cells] $sram_master/$sram_clock_pin have a rising $main_clock arrival (expected $sram_count); [join $counts {, }]; [llength $unclocked_srams] without [lrange $unclocked_srams 0 2]"
}

# SLACK BY PATH GROUP
# The worst path of each group, read from the full report that is kept beside the summary.
foreach {label side} {setup max hold min} {
  run_item $label {
    set file_name $out_dir/$label.rpt
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 2 > $file_name
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    set slacks [dict create]
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^Path Group:\s+(.+)$} $line -> name]} {
        set group [string trim $name]
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)} $line -> slack]} {
        if {$group eq ""} {
          error "slack without a path group in $file_name"
        }
        if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} {
          dict set slacks $group $slack
        }
        set group ""
      }
    }
    if {![dict exists $slacks $main_clock]} {
      error "no $main_clock group in $file_name ([dict keys $slacks])"
    }
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set figures [lmap {group slack} $slacks {format "%s %s" $group [ps $slack]}]
    report_item [expr {$worst >= 0.0}] "$label $corner" "worst [ps $worst] ps; [join $figures {, }]"
  }
}

# CROSS-SPINE NEIGHBOUR ADD
# Each tail partition adds its head's registered energies, so every path through its nrg_in pins must start in the
# head and meet setup and hold with both partition trees under full OCV.
set neighbour_pairs [setting FLAT_NEIGHBOUR_PAIRS {u_part_sw u_part_se u_part_nw u_part_ne}]
foreach {head tail} $neighbour_pairs {
  run_item "cross-spine $head" {
    set through [get_pins [list $tail/nrg_in_data* $tail/nrg_in_valid]]
    set figures {}
    set ok 1
    foreach {label side} {setup max hold min} {
      set ends [find_timing_paths -through $through -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "no $label path through $tail/nrg_in_*"
      }
      set worst ""
      set strangers {}
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        set start [get_full_name [get_property $end startpoint]]
        if {![string match $head/* $start]} {
          lappend strangers $start
        }
      }
      if {$worst < 0.0 || [llength $strangers] > 0} {
        set ok 0
      }
      lappend figures "$label [ps $worst] ps over [llength $ends] ends"
      if {[llength $strangers] > 0} {
        lappend figures "[llength $strangers] start outside $head ([lindex $strangers 0])"
      }
      report_checks -through $through -path_delay $side -format full_clock_expanded -digits 2 \
        > $out_dir/cross_${head}_$label.rpt
    }
    report_item $ok "cross-spine $head" "-> $tail: [join $figures {; }]"
  }
}

# CLOCK FIGURES
# The main clock across both levels: insertion delay and skew over every register and SRAM clock pin, the spread
# of the H-tree's taps, and the port registers against the mean arrival that the port budgets count from.
proc latency_table {clock} {
  global latencies ideal_clocks
  if {$ideal_clocks} {
    error "ideal clocks, since the stage precedes the clock tree"
  }
  if {![dict exists $latencies $clock] || [dict size [dict get $latencies $clock]] == 0} {
    error "no register of $clock has a clock arrival"
  }
  return [dict get $latencies $clock]
}

proc sram_table {} {
  global sram_latencies
  if {[dict size $sram_latencies] == 0} {
    error "no SRAM clock pin has a clock arrival"
  }
  return $sram_latencies
}

proc range_of {values} {
  return "[ps [tcl::mathfunc::min {*}$values]]-[ps [tcl::mathfunc::max {*}$values]]"
}

set clock_mean ""
run_item "insertion delay" {
  set registers [latency_table $main_clock]
  set srams [sram_table]
  set worst_pin ""
  set worst 0.0
  set channel [open $out_dir/clock_latency.tsv w]
  puts $channel "pin\tsink\tmidway_ps\tlate_ps"
  foreach {sink table} [list register $registers sram $srams] {
    dict for {pin values} $table {
      lassign $values midway late
      puts $channel "$pin\t$sink\t[ps $midway]\t[ps $late]"
      if {$worst_pin eq "" || $late > $worst} {
        set worst $late
        set worst_pin $pin
      }
    }
  }
  close $channel
  set register_late [lmap values [dict values $registers] {lindex $values 1}]
  set sram_late [lmap values [dict values $srams] {lindex $values 1}]
  report_item [expr {$worst <= $max_latency}] "insertion delay" \
    "late [ps $worst] ps at $worst_pin (at most $max_latency) over [dict size $registers] registers and [dict size $srams] SRAM clock pins; registers up to [ps [tcl::mathfunc::max {*}$register_late]], SRAM clock pins [range_of $sram_late]"
}

run_item "clock skew" {
  set registers [latency_table $main_clock]
  set srams [sram_table]
  set by_level [dict create]
  dict for {pin values} $registers {
    dict lappend by_level [level_of $pin] [lindex $values 0]
  }
  set register_times [concat {*}[dict values $by_level]]
  set sram_times [lmap values [dict values $srams] {lindex $values 0}]
  set all [concat $register_times $sram_times]
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set register_skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]

  # The port budgets count from the registers' mean, so the SRAM pins stay out of it
  set clock_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set figures [lmap {level values} $by_level {format "%s %s" $level [range_of $values]}]
  report_item [expr {$skew <= $max_skew}] "clock skew" \
    "[ps $skew] ps over registers and SRAM clock pins of both levels (at most $max_skew); registers alone [ps $register_skew], mean [ps $clock_mean]; [join $figures {, }]; SRAM clock pins [range_of $sram_times]"
}

run_item "tap spread" {
  set taps [concat [lmap partition $partitions {format %s/clk $partition}] [list $top_tap]]
  set times {}
  set figures {}
  latency_table $main_clock
  foreach tap $taps {
    set pin [get_pins -quiet $tap]
    if {[llength $pin] != 1} {
      error "no pin $tap"
    }
    set arrival [clock_arrival $pin $main_clock]
    if {$arrival eq ""} {
      error "no $main_clock arrival at $tap"
    }
    set time [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    lappend times $time
    lappend figures "$tap [ps $time]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  report_item [expr {$spread <= $max_tap_spread}] "tap spread" "[ps $spread] ps (at most $max_tap_spread); [join $figures {, }]"
}

# Port registers are those that capture from a data input or launch to an output. Clocks, resets and scan
# ports carry no budget here, and the budgets hold in the functional mode only.
if {$mode eq "func"} {
  run_item "port registers" {
    set table [latency_table $main_clock]
    if {$clock_mean eq ""} {
      error "no mean arrival of $main_clock"
    }
    set skipped {clk reg_clk rst_n reg_rst_n scan_en scan_mode}
    set inputs [lmap port [all_inputs] {
      set name [get_full_name $port]
      expr {$name in $skipped || [string match scan_* $name] ? [continue] : $port}
    }]
    set outputs [lmap port [all_outputs] {
      expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}
    }]
    set port_pins [dict create]
    set others {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_full_name [get_property $end endpoint_clock]] ne $main_clock} {
        continue
      }
      set inst [get_full_name [[get_property $end endpoint] instance]]
      if {[dict exists $register_of $inst]} {
        dict set port_pins [dict get $register_of $inst] 1
      } else {
        lappend others $inst
      }
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 16] {
      if {[get_full_name [get_property $end startpoint_clock]] ne $main_clock} {
        continue
      }
      set start [get_property $end startpoint]
      set inst [get_full_name [$start instance]]
      if {[dict exists $register_of $inst]} {
        dict set port_pins [dict get $register_of $inst] 1
      } else {
        lappend others [get_full_name $start]
      }
    }
    set pins [dict keys $port_pins]
    if {[llength $others] > 0} {
      error "port paths end or start at [llength $others] pins that are no register clock pins ([lindex $others 0])"
    }
    if {[llength $pins] == 0} {
      error "no register on a port path of $main_clock"
    }
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      if {![dict exists $table $pin]} {
        error "port register $pin has no latency"
      }
      set offset [expr {[lindex [dict get $table $pin] 0] - $clock_mean}]
      if {$worst_pin eq "" || abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    report_item [expr {abs($worst) <= $max_port_offset}] "port registers" \
      "[llength $pins] on $main_clock ports, farthest [ps $worst] ps from the mean [ps $clock_mean] at $worst_pin (within $max_port_offset)"
  }
  note "reg_clk port registers" "not judged here: reg_clk reaches the top's registers only, so the level's own clock check covers them"
} else {
  note "port registers" "not judged in $mode: the port budgets hold in the functional mode"
}

finish
