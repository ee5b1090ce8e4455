source [file dirname [info script]]/setup.tcl

# One corner a session, because with several loaded every view takes the slow corner's clock-to-output.
# The partitions stand in as their own timing views of the same corner.
set corner [string toupper $::env(VIEW_CORNER)]
set view_dir $::env(VIEW_DIR)
set view_name rach_top_[string tolower $corner]

load_top_stage 6_final [list $corner]
set ::clock_tree_built 1
read_top_timing_setup $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib
report_checks -path_delay max -format end -group_path_count 5 > $::env(VIEW_REPORT)
report_checks -path_delay min -format end -group_path_count 5 >> $::env(VIEW_REPORT)

# LAYOUT VIEW
# Every layer that the block uses is closed, so the SoC reaches only the pins and the M9 supply straps.
if {$::env(VIEW_LEF)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "views: no hard blockage at the die's north-east corner"
  }

  # The notch's own obstructions are dropped from this session first, so that a layer which only they
  # use (Pad) is not closed over the block.
  set dropped 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$notch xMin] && [$box yMin] >= [$notch yMin]} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }

  set lef_file $view_dir/rach_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # NOTCH
  # write_abstract_lef closes each layer over the whole bounding box, the notch as well, and the kit's
  # technology LEF has no OVERLAP layer that could give the outline. Each obstruction is therefore cut to
  # the block's L shape, so that the SoC can route the fronthaul receiver through the notch.
  lassign [lmap value [list [$die xMax] [$die yMax] [$notch xMin] [$notch yMin]] {expr {double($value) / $dbu}}] \
    width height notch_west notch_south

  set lines {}
  set cut 0
  set section ""
  foreach line [split [read_text $lef_file] \n] {
    set words [string map {; ""} [string trim $line]]
    if {[lindex $words 0] in {PIN OBS}} {
      set section [lindex $words 0]
    } elseif {$section eq "OBS" && $words eq "END"} {
      set section ""
    }
    if {[lindex $words 0] eq "POLYGON"} {
      error "views: a polygon, which the notch check does not read: $line"
    }
    if {[lindex $words 0] ne "RECT"} {
      lappend lines $line
      continue
    }
    lassign [lrange $words 1 4] x1 y1 x2 y2
    if {$x2 > $notch_west + 0.001 && $y2 > $notch_south + 0.001} {
      if {$section ne "OBS" || abs($x1) > 0.001 || abs($y1) > 0.001 || abs($x2 - $width) > 0.001 || abs($y2 - $height) > 0.001} {
        error "views: a $section shape reaches into the notch: $line"
      }
      regexp {^\s*} $line indent
      lappend lines [format "%sRECT  0 0 %.3f %.3f ;" $indent $width $notch_south]
      lappend lines [format "%sRECT  0 %.3f %.3f %.3f ;" $indent $notch_south $notch_west $height]
      incr cut
      continue
    }
    lappend lines $line
  }
  if {$cut == 0} {
    error "views: no obstruction over the notch in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts [format "views: %d notch obstructions dropped, obstructions on %d layers cut to the L shape; notch %.3f x %.3f um from (%.3f, %.3f)" \
    $dropped $cut [expr {$width - $notch_west}] [expr {$height - $notch_south}] $notch_west $notch_south]
}
