lassign $argv source_file arrivals_file layout output
if {$output eq ""} {
  puts stderr "usage: tclsh scripts/plain_sdc.tcl SOURCE.sdc ARRIVALS LAYOUT OUT.sdc"
  exit 2
}

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# MEAN ARRIVALS
# One line 'CLOCK CORNER MIDWAY EARLY LATE COUNT' for each clock, the mean register arrival in ps on the
# layout that LAYOUT names
set means {}
set corner ""
foreach line [split [string trim [read_text $arrivals_file]] \n] {
  lassign $line clock corner midway early late count
  if {[llength $line] != 6 || ![string is double -strict $midway] || ![string is double -strict $early]
      || ![string is double -strict $late] || $early > $late} {
    puts stderr "plain_sdc: $arrivals_file: unreadable line '$line'"
    exit 1
  }
  dict set means $clock [list $midway $early $late]
}
if {![dict size $means]} {
  puts stderr "plain_sdc: $arrivals_file names no clock"
  exit 1
}

# OBJECT QUERIES
# A query stands in the constraints as a token and is written back as its own text.
set queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers}

proc word {text} {
  global queries
  if {[regexp {^@query(\d+)@$} $text -> index]} {
    return [lindex $queries $index]
  }
  if {[string first @query $text] >= 0} {
    error "a query inside a list of other words: $text"
  }
  # A list of plain names is written in one pair of braces, as people write it.
  if {[string is list $text] && [llength $text] > 1 && [lsearch -regexp $text {[\s{}\\"]}] < 0} {
    return "{[join $text { }]}"
  }
  return [list $text]
}

proc query {command args} {
  global queries
  lappend queries "\[[join [list $command {*}[lmap arg $args {word $arg}]] { }]\]"
  return "@query[expr {[llength $queries] - 1}]@"
}

# COMMANDS
set written {}
set pass_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_timing_derate
  set_driving_cell set_load set_input_transition set_max_delay set_min_delay set_false_path
  set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing
  set_units current_design}

proc pass {command args} {
  global written
  lappend written [join [list $command {*}[lmap arg $args {word $arg}]] { }]
  return
}

# -reference_mean is no SDC option: at_mean_arrival below hands it over with the clock's mean.
proc port_delay {command args} {
  global written
  set flags {-max -min -rise -fall -add_delay -clock_fall -level_sensitive -network_latency_included
    -source_latency_included}
  set options {}
  set positional {}
  set mean ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set arg [lindex $args $index]
    if {$arg in {-clock -reference_pin}} {
      lappend options $arg [lindex $args [incr index]]
    } elseif {$arg eq "-reference_mean"} {
      set mean [lindex $args [incr index]]
    } elseif {$arg in $flags} {
      lappend options $arg
    } else {
      lappend positional $arg
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    error "$command: expected a delay and a port list, got $args"
  }
  lassign $positional delay objects
  if {$mean eq ""} {
    lappend written [join [list $command {*}[lmap arg $options {word $arg}] $delay [word $objects]] { }]
    return
  }

  # Without -max or -min a delay holds for both, so it becomes two lines. An input delay gains the late
  # mean under -max and the early one under -min, and an output delay loses the early mean under -max and
  # the late one under -min, as a reference pin's derated clock path would give.
  lassign $mean midway early late
  set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + ($side eq "-max" ? $late : $early)}]
    } else {
      set value [expr {$delay - ($side eq "-max" ? $early : $late)}]
    }
    lappend written [join [list $command {*}[lmap arg $options {word $arg}] $side [format %.2f $value] \
      [word $objects]] { }]
  }
  return
}

proc at_mean_arrival {clock} {
  global means
  if {![dict exists $means $clock]} {
    error "at_mean_arrival: no mean arrival of $clock in the arrivals file"
  }
  return [list -clock $clock -reference_mean [dict get $means $clock]]
}

proc mean_clock_arrival {clock args} {
  lindex [at_mean_arrival $clock] end 0
}

set sources {}
proc skip_source {file_name} {
  global sources
  lappend sources $file_name
  return
}

set sdc [interp create -safe]
foreach command $query_commands {
  interp alias $sdc $command {} query $command
}
foreach command $pass_commands {
  interp alias $sdc $command {} pass $command
}
foreach command {set_input_delay set_output_delay} {
  interp alias $sdc $command {} port_delay $command
}
interp alias $sdc at_mean_arrival {} at_mean_arrival
interp alias $sdc mean_clock_arrival {} mean_clock_arrival
interp alias $sdc source {} skip_source

# TRANSLATION
# Commands run one at a time, so that the comments keep their places among them. Loops and variables are
# resolved and a source line is dropped, so the result reads in any SDC reader.
set lines {}
set chunk ""
set line_number 0
foreach line [split [read_text $source_file] \n] {
  incr line_number
  append chunk $line \n
  if {![info complete $chunk]} {
    continue
  }
  set trimmed [string trim $chunk]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend lines [string trimright $chunk \n]
  } else {
    set written {}
    if {[catch {$sdc eval $chunk} message]} {
      puts stderr "plain_sdc: $source_file line $line_number: $message"
      exit 1
    }
    lappend lines {*}$written
  }
  set chunk ""
}
if {[string trim $chunk] ne ""} {
  puts stderr "plain_sdc: $source_file ends inside a command"
  exit 1
}

set figures [join [lmap {clock mean} $means {format "%s %.2f ps (early %.2f, late %.2f)" $clock {*}$mean}] ", "]
set header [list \
  "# Plain constraints from $source_file at $corner, which read without the sign-off SDC procedures." \
  "# Port budgets count from the mean clock arrival at the registers, here as numbers for $corner on" \
  "# $layout: $figures." \
  "# Input delays add the late mean under -max and the early one under -min, output delays subtract the" \
  "# early mean under -max and the late one under -min."]
if {[llength $sources]} {
  lappend header "# Not read: [join $sources {, }]"
}
set channel [open $output w]
puts $channel [join [list {*}$header "" {*}$lines] \n]
close $channel
