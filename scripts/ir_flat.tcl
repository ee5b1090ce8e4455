# RESULTS
set failures 0
set passes 0
set report_lines {}
set start_ms [clock milliseconds]

proc report_item {ok item figure} {
  global failures passes report_lines
  if {$ok} {
    incr passes
  } else {
    incr failures
  }
  set line [format "%s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
  lappend report_lines $line
  puts $line
}

proc note {item figure} {
  global report_lines
  set line [format "NOTE  %-26s %s" $item $figure]
  lappend report_lines $line
  puts $line
}

proc finish {} {
  global failures passes report_lines out_dir start_ms
  lappend report_lines [format "ir flat: %d passed, %d failed in %.0f s" $passes $failures \
    [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
  puts [lindex $report_lines end]
  if {[file isdirectory $out_dir]} {
    set stream [open $out_dir/ir_flat.rpt w]
    puts $stream [join $report_lines \n]
    close $stream
  }
  exit [expr {$failures > 0 ? 1 : 0}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# Read errors are fatal, because every later item would judge a partial grid
proc read_or_finish {label body} {
  if {[catch {uplevel 1 $body} message]} {
    report_item 0 inputs "$label: [lindex [split $message \n] 0]"
    finish
  }
}

# INPUTS
set out_dir [setting IR_FLAT_OUT build/ir_flat]
set def_file [setting IR_FLAT_DEF ""]
set top_power_file [setting IR_FLAT_TOP_POWER ""]
set part_power_file [setting IR_FLAT_PART_POWER ""]
set config_file [setting IR_FLAT_CONFIG signoff/rach_top.toml]
set top_limits_file [setting IR_FLAT_TOP_LIMITS signoff/rach_top.limits.toml]
set part_limits_file [setting IR_FLAT_PART_LIMITS signoff/rach_part.limits.toml]
set lef_dir [setting IR_FLAT_LEF_DIR [setting FLOW_HOME ""]/platforms/asap7/lef]
set partitions [setting IR_FLAT_PARTITIONS {u_part_sw u_part_se u_part_nw u_part_ne}]
set supply [setting IR_FLAT_SUPPLY 0.70]
set nets {VDD VSS}

# Limits in percent of the supply
set top_limit [setting IR_FLAT_TOP_LIMIT 2.0]
set part_limit [setting IR_FLAT_PART_LIMIT 1.0]
set block_limit [setting IR_FLAT_BLOCK_LIMIT 3.0]

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $lef_dir/fakeram_256x128.lef

file mkdir $out_dir
file delete $out_dir/ir_flat.rpt
set missing {}
foreach {label file} [list IR_FLAT_DEF $def_file IR_FLAT_TOP_POWER $top_power_file IR_FLAT_PART_POWER $part_power_file \
    IR_FLAT_CONFIG $config_file IR_FLAT_TOP_LIMITS $top_limits_file IR_FLAT_PART_LIMITS $part_limits_file] {
  if {$file eq ""} {
    lappend missing "$label (not set)"
  } elseif {![file readable $file]} {
    lappend missing $file
  }
}
foreach file $lef_files {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report_item 0 inputs "missing: [join $missing {, }]"
  finish
}

foreach file $lef_files {
  read_or_finish "cannot read $file" {read_lef $file}
}

# The DEF holds the top's cells and supply wiring with each partition's copied in under INSTANCE/, as
# scripts/merge_supply_def.py writes it.
read_or_finish "cannot read $def_file" {read_def $def_file}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# Ohms a square or a cut, as the sign-off command's IR check sets them: the platform's RC values, and M8 and
# M9 as M7, since the kit gives them none.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
read_or_finish "layer resistance" {
  dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# PARTITION OUTLINES
# The merge writes each copy's outline as a region of its instance's name, and names its cells INSTANCE/.
proc partition_of {name} {
  set slash [string first / $name]
  return [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
}

set outlines {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set outlines [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $outlines]] ne [lsort $partitions]} {
  report_item 0 inputs "$def_file outlines partition copies [lsort [dict keys $outlines]], not [lsort $partitions]"
  finish
}

# SOURCES
# The bump points of the sign-off configuration's [power] table, each a square of the M9 strap's width, as
# the command's IR check feeds them.
set source_size 2.0
set sources {}
read_or_finish "cannot read the sources of $config_file" {
  set text [read_text $config_file]
  foreach net $nets {
    if {![regexp -line "^\\s*sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*\$" $text -> points]} {
      error "no sources.$net"
    }
    set list {}
    foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
      lappend list [list $layer $x $y]
    }
    if {[llength $list] == 0} {
      error "sources.$net holds no point"
    }
    dict set sources $net $list
  }
}
report_item 1 inputs [format "%s (%d cells, partitions %s), %d VDD and %d VSS bump points from %s" $def_file \
  [llength [$block getInsts]] [join $partitions {, }] [llength [dict get $sources VDD]] \
  [llength [dict get $sources VSS]] $config_file]

# POWER
# Every instance takes its figure from its own level's sign-off power table, and each SRAM adds the macro
# power that the level's sign-off limits give (the specification's 6 mW), as the command's IR check does.
proc macro_extras {file_name} {
  set extras {}
  foreach {- master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} [read_text $file_name]] {
    dict set extras $master [expr {$milliwatts * 1e-3}]
  }
  return $extras
}

proc read_power_table {file_name extras} {
  set channel [open $file_name]
  set header [split [gets $channel] \t]
  set name_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
    close $channel
    error "$file_name has no instance, cell and total_w columns"
  }
  set watts {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set cell [lindex $fields $cell_column]
    set total [lindex $fields $total_column]
    if {![string is double -strict $total]} {
      close $channel
      error "$file_name: no power in line '$line'"
    }
    if {[dict exists $extras $cell]} {
      set total [expr {$total + [dict get $extras $cell]}]
    }
    dict set watts [lindex $fields $name_column] $total
  }
  close $channel
  return $watts
}

read_or_finish "cannot read the power tables" {
  set top_watts [read_power_table $top_power_file [macro_extras $top_limits_file]]
  set part_watts [read_power_table $part_power_file [macro_extras $part_limits_file]]
}

set unmatched {}
set level_power [dict create top 0.0]
set level_cells [dict create top 0]
set cell_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set partition [partition_of $plain]
  if {$partition eq ""} {
    set table top_watts
    set key $plain
    set level top
  } else {
    set table part_watts
    set key [string range $plain [expr {[string length $partition] + 1}] end]
    set level $partition
  }
  if {![dict exists [set $table] $key]} {
    lappend unmatched $plain
    continue
  }
  set watts [dict get [set $table] $key]
  set_pdnsim_inst_power -inst $name -power $watts
  if {![dict exists $level_power $level]} {
    dict set level_power $level 0.0
  }
  dict incr level_cells $level
  dict set level_power $level [expr {[dict get $level_power $level] + $watts}]
  incr cell_count
}
set total_power 0.0
set figures {}
dict for {level watts} $level_power {
  set total_power [expr {$total_power + $watts}]
  lappend figures [format "%s %.1f" $level [expr {$watts * 1e3}]]
}
report_item [expr {[llength $unmatched] == 0}] power [format "%.1f mW over %d cells (%s mW)%s" \
  [expr {$total_power * 1e3}] $cell_count [join $figures {, }] \
  [expr {[llength $unmatched] ? "; no figure for [llength $unmatched] cells ([lindex $unmatched 0])" : ""}]]
if {[llength $unmatched] > 0} {
  finish
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# feed_net NET BOXES: the net's only port, with one pin of these boxes ({layer x1 y1 x2 y2}, dbu)
proc feed_net {net boxes} {
  set tech [ord::get_db_tech]
  foreach port [$net getBTerms] {
    odb::dbBTerm_destroy $port
  }
  set port [odb::dbBTerm_create $net [$net getName]_source]
  $port setSigType [$net getSigType]
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
  }
  $pin setPlacementStatus FIRM
}

# cell_drops FILE NOMINAL: instance to its worst drop (V) and the place (um) of that pin
proc cell_drops {file_name nominal} {
  set channel [open $file_name]
  gets $channel
  set drops {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs($nominal - [lindex $fields end])}]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {![dict exists $drops $name] || [lindex [dict get $drops $name] 0] < $drop} {
      dict set drops $name [list $drop [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $channel
  return $drops
}

# cut_off FILE: the levels whose cells the connectivity check lists as unconnected, with their counts.
# OpenROAD lists at most 10,000 faults of a kind, so its counts can fall short.
proc cut_off {file_name} {
  global level_cells
  if {![file readable $file_name]} {
    return ""
  }
  set cells {}
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:\s*inst:(\S+)} $line -> name]} {
      set name [string map {\\ {}} $name]
      set level [partition_of $name]
      dict set cells [expr {$level eq "" ? "top" : $level}] $name 1
    }
  }
  close $channel
  set parts {}
  foreach level [lsort [dict keys $cells]] {
    lappend parts [format "%s (%d of %d cells)" $level [dict size [dict get $cells $level]] [dict get $level_cells $level]]
  }
  return [expr {[llength $parts] ? ", cut off: [join $parts {, }]" : ""}]
}

# A grid that is not connected fails in the solver's own check, whose list of faults names the cells cut off.
proc solve {net_name file_name} {
  global out_dir
  set faults_file $out_dir/${net_name}_faults.rpt
  file delete $file_name $faults_file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $file_name -error_file $faults_file} message]} {
    error "[lindex [split $message \n] 0][cut_off $faults_file]"
  }
  if {![file exists $file_name]} {
    error "the solver wrote no $file_name"
  }
}

proc percent {volts} {
  global supply
  return [expr {100.0 * $volts / $supply}]
}

# DROP BY RAIL
# First the assembled block fed at the bumps. Then the same grid fed on every M5 strap of the partitions:
# a partition connects to the top only through those straps, so its cells' drops in that solution are
# exactly what its own grid adds above the straps, for every copy at once. The difference of the two at a
# partition cell is a weighted mean of the drops along the straps near it, which is the top grid's share
# there, and at a top cell the top grid's share is all of its drop.
foreach net_name $nets {
  set net [$block findNet $net_name]
  set nominal [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set points {}
  set half [expr {round($source_size * $dbu / 2.0)}]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    lappend points [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      dict for {partition outline} $outlines {
        lassign $outline x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          lappend straps [list M5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
  }

  set bump_file $out_dir/${net_name}_bumps.csv
  set strap_file $out_dir/${net_name}_straps.csv
  if {[catch {
    if {[llength $straps] == 0} {
      error "no M5 straps of $net_name inside the partitions"
    }
    feed_net $net $points
    solve $net_name $bump_file
    feed_net $net $straps
    solve $net_name $strap_file
    set flat [cell_drops $bump_file $nominal]
    set own [cell_drops $strap_file $nominal]
  } message]} {
    report_item 0 "$net_name grid" "cannot be solved: [lindex [split $message \n] 0]"
    continue
  }
  note "$net_name solution" [format "fed at %d bump points, then at %d M5 straps of the partitions" \
    [llength $points] [llength $straps]]

  set block_worst {0.0 {} {}}
  set top_worst {0.0 {} {}}
  set part_worst {0.0 {} {}}
  set unsolved 0
  dict for {name entry} $flat {
    set drop [lindex $entry 0]
    if {$drop > [lindex $block_worst 0]} {
      set block_worst [list $drop $name $entry]
    }
    if {[partition_of $name] eq ""} {
      set top_drop $drop
    } elseif {[dict exists $own $name]} {
      set own_entry [dict get $own $name]
      set top_drop [expr {$drop - [lindex $own_entry 0]}]
      if {[lindex $own_entry 0] > [lindex $part_worst 0]} {
        set part_worst [list [lindex $own_entry 0] $name $own_entry]
      }
    } else {
      incr unsolved
      continue
    }
    if {$top_drop > [lindex $top_worst 0]} {
      set top_worst [list $top_drop $name $entry]
    }
  }
  set cells [llength [$block getInsts]]
  if {$unsolved > 0 || [dict size $flat] != $cells} {
    report_item 0 "$net_name grid" [format "voltages of %d of %d cells, %d partition cells without one fed at the straps" \
      [dict size $flat] $cells $unsolved]
    continue
  }

  foreach {item worst limit} [list "$net_name block" $block_worst $block_limit "$net_name top share" $top_worst $top_limit \
      "$net_name partition share" $part_worst $part_limit] {
    lassign $worst drop name entry
    report_item [expr {[percent $drop] <= $limit}] $item [format "%.2f%% (%.2f mV) at %s (%.2f, %.2f); at most %g%%" \
      [percent $drop] [expr {$drop * 1e3}] $name [lindex $entry 1] [lindex $entry 2] $limit]
  }
}

finish
