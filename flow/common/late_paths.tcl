# LATE PATH SWAPS
# On a routed level the repair's own threshold swaps set apart the few ends that lie far behind the rest, and
# those are often paths of full adders or hold buffers behind a long wire. Each end still under the margin has
# the slowest stage of its worst path swapped to SLVT, one at a time, until it meets. The launching register
# counts as 100 ps, about its clock to output at SS, and the capturing register comes last. A swap that takes
# hold at FF under the floor on a path through the cell is taken back, since the routed level gets no more hold
# buffers.
proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {[llength $twin] == 0} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

# The cell of a path point, or nothing at a port. Netlists are flat, so only a cell's pin has a slash.
proc point_cell {point} {
  set pin [get_property $point pin]
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc path_swap_candidates {path refused} {
  set points [get_property $path points]
  set stages {}
  set previous {}
  if {[point_cell [lindex $points 0]] ne ""} {
    set previous [expr {[get_property [lindex $points 0] arrival] - 100.0}]
  }
  set capture [point_cell [lindex $points end]]
  if {$capture ne ""} {
    lappend stages [list 0.0 $capture]
  }
  foreach point $points {
    set name [point_cell $point]
    set arrival [get_property $point arrival]
    if {$previous ne "" && $name ne "" && [get_property [get_property $point pin] direction] eq "output"} {
      lappend stages [list [expr {$arrival - $previous}] $name]
    }
    set previous $arrival
  }
  set candidates {}
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    set name [lindex $stage 1]
    set twin [slvt_twin [get_property [get_cells $name] ref_name]]
    if {$twin ne "" && [lsearch -exact $refused $name] < 0} {
      lappend candidates [list $name $twin]
    }
  }
  return $candidates
}

proc cell_hold_slack {name} {
  set worst {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set path [lindex [find_timing_paths -path_delay min -corner FF -through $pin] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

proc swap_late_paths {margin {hold_floor 0.0}} {
  set swapped 0
  set refused {}
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max $margin -group_path_count 5000 \
                    -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      while {1} {
        set worst [lindex [find_timing_paths -path_delay max -corner SS -to $end] 0]
        if {$worst eq "" || [get_property $worst slack] >= $margin} {
          break
        }
        set candidates [path_swap_candidates $worst $refused]
        if {[llength $candidates] == 0} {
          break
        }
        lassign [lindex $candidates 0] name twin
        set master [get_property [get_cells $name] ref_name]
        replace_cell [get_cells $name] $twin
        set hold [cell_hold_slack $name]
        if {$hold ne "" && $hold < $hold_floor} {
          replace_cell [get_cells $name] $master
          lappend refused $name
        } else {
          incr count
        }
      }
    }
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  puts "swap: $swapped cells on late paths to SLVT, [llength $refused] left for hold, worst setup [worst_group_slack max SS]"
}
