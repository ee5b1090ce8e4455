set level $::env(VIEW_LEVEL)
source [file dirname [info script]]/../$level/setup.tcl

# One corner and one mode a session
set corner [string toupper $::env(VIEW_CORNER)]
if {$level eq "rach_top"} {
  load_top_stage 6_final [list $corner]
} else {
  load_stage 6_final [list $corner]
}
set ::clock_tree_built 1
if {$level eq "rach_top"} {
  read_top_timing_setup $sdc_file
} else {
  read_timing_setup $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# MEAN CLOCK ARRIVAL
# The constraints count the port budgets from a register near the mean arrival as a reference pin, whose
# clock path takes the late derate under an input's maximum delay and the early one under its minimum.
# The plain constraints of the hand-off give numbers instead, so each clock's mean is written midway,
# early and late, over its rising-edge registers. SRAMs, partitions and clock gates are no sinks. The
# midway figure must agree with the constraints' own mean.
proc register_arrivals {clock} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set text [command_text report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late]} {
      error "arrival: no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend early $pin_early
    lappend late $pin_late
  }
  if {![llength $early]} {
    error "arrival: no register of $clock"
  }
  set count [llength $early]
  return [list [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}] $count]
}

set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [register_arrivals $name] early late count
  set midway [expr {($early + $late) / 2.0}]
  set constraints_mean [mean_clock_arrival $name]
  if {abs($midway - $constraints_mean) > 0.5} {
    error [format "arrival: %s midway %.2f ps over %d registers, the constraints' mean %.2f ps" \
      $name $midway $count $constraints_mean]
  }
  lappend lines [format "%s %s %.2f %.2f %.2f %d" $name $corner $midway $early $late $count]
}
set channel [open $::env(VIEW_ARRIVALS) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
