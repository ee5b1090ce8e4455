proc fail {message} {
  puts "SCAN FAIL $message"
  exit 1
}

# NETLIST READING
# The netlist is a writer's flat Verilog: one module, instance statements with named pins, and assigns.
# A name that begins with a backslash ends at the next white space.
proc read_module {file_name top} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel

  set start [string first "module $top " $text]
  if {$start < 0} {
    set start [string first "module $top\(" $text]
  }
  if {$start < 0} {
    fail "module $top not found in $file_name"
  }
  set end [string first "endmodule" $text $start]
  set body [string range $text $start $end]

  set cells [dict create]
  set pins [dict create]
  set drivers [dict create]
  set aliases [dict create]
  set outputs {Y QN Q GCLK L H CON SN}
  foreach statement [split [string map [list ";\n" "\x01"] $body] "\x01"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+|\S+)\s*$} $statement -> left right]} {
      dict set aliases [string trim $left] [string trim $right]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} {
      continue
    }
    if {$master in {module input output inout wire}} {
      continue
    }
    dict set cells $name $master
    set pin_map [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|\{[^\}]*\}|[^()\s]*)\s*\)} $connections] {
      set net [string trim $net]
      dict set pin_map $pin $net

      # A partition's scan outputs, bit by bit
      if {$pin eq "scan_out" && [string index $net 0] eq "\{"} {
        set bits [concat_bits $net]
        set width [llength $bits]
        foreach bit $bits {
          incr width -1
          dict set drivers $bit [list $name "scan_out\[$width\]"]
        }
        continue
      }
      if {$pin in $outputs && $net ne ""} {
        if {[dict exists $drivers $net]} {
          fail "net $net has several drivers"
        }
        dict set drivers $net [list $name $pin]
      }
    }
    dict set pins $name $pin_map
  }
  return [list $cells $pins $drivers $aliases]
}

# Bits of a concatenation, most significant first, as the writer gives them
proc concat_bits {net} {
  set inner [string trim $net "{} "]
  return [lmap bit [split $inner ,] {string trim $bit}]
}

# CHAIN TRACING
proc trace_chain {design chain part_table} {
  lassign $design cells pins drivers aliases
  set net "scan_out\[$chain\]"
  if {[dict exists $aliases $net]} {
    set net [dict get $aliases $net]
  }
  set length 0
  set inversion 0
  set flops {}
  set limit [expr {[dict size $cells] + 1}]
  set steps 0
  set expect_mux ""
  while {$net ne "scan_in\[$chain\]"} {
    if {[incr steps] > $limit} {
      fail "chain $chain loops"
    }
    if {[dict exists $aliases $net]} {
      set net [dict get $aliases $net]
      continue
    }
    if {![dict exists $drivers $net]} {
      fail "chain $chain: net $net has no driver, $length flops from scan_out\[$chain\]"
    }
    lassign [dict get $drivers $net] cell pin
    set master [dict get $cells $cell]
    set pin_map [dict get $pins $cell]
    switch -glob -- $master {
      BUF* - HB* {
        set net [dict get $pin_map A]
      }
      INV* - CKINV* {
        set inversion [expr {!$inversion}]
        set net [dict get $pin_map A]
      }
      SDFH* {
        incr length
        set inversion [expr {!$inversion}]
        lappend flops $cell
        set net [dict get $pin_map SI]
      }
      DFFASRHQN* {
        # An asynchronous-clear register takes the chain through the scan multiplexer in front of D
        incr length
        set inversion [expr {!$inversion}]
        lappend flops $cell
        set net [dict get $pin_map D]
        set expect_mux $cell
      }
      AO22* {
        if {$expect_mux eq ""} {
          fail "chain $chain reaches $master $cell pin $pin, which is no register's scan multiplexer"
        }
        if {[string map {\\ {}} $cell] ne "scan_mux_[string map {\\ {}} $expect_mux]"} {
          fail "chain $chain: $expect_mux takes D from $cell, not from its scan multiplexer"
        }
        set expect_mux ""
        set net [dict get $pin_map A2]
      }
      rach_part {
        # The writer puts a partition's scan outputs into one concatenation, where the net's bit gives the
        # chain.
        if {![regexp {^scan_out\[(\d+)\]$} $pin -> part_chain]} {
          set part_chain ""
          if {[dict exists $pin_map scan_out]} {
            set bits [concat_bits [dict get $pin_map scan_out]]
            set position [lsearch -exact $bits $net]
            if {$position >= 0} {
              set part_chain [expr {[llength $bits] - 1 - $position}]
            }
          }
        }
        if {$part_chain eq "" || ![dict exists $part_table $part_chain]} {
          fail "chain $chain: $cell pin $pin is no partition scan output"
        }
        lassign [dict get $part_table $part_chain] part_length part_inversion
        incr length $part_length
        set inversion [expr {$inversion ^ $part_inversion}]
        lappend flops "$cell/$part_chain"

        # The partition's scan input of that chain, written bit by bit or as one concatenation
        set width [dict size $part_table]
        set net ""
        if {[dict exists $pin_map "scan_in\[$part_chain\]"]} {
          set net [dict get $pin_map "scan_in\[$part_chain\]"]
        } elseif {[dict exists $pin_map scan_in]} {
          set bits [concat_bits [dict get $pin_map scan_in]]
          if {[llength $bits] == $width} {
            set net [lindex $bits [expr {$width - 1 - $part_chain}]]
          }
        }
        if {$net eq ""} {
          fail "chain $chain: $cell has no scan_in\[$part_chain\]"
        }
      }
      default {
        fail "chain $chain reaches $master $cell pin $pin after $length flops"
      }
    }
  }
  return [list $length $inversion [lreverse $flops]]
}

proc chain_count {file_name top} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set start [string first "module $top" $text]
  if {![regexp -start $start {output\s+\[(\d+):0\]\s+scan_out\s*;} $text -> msb]} {
    fail "no scan_out bus in $top of $file_name"
  }
  return [expr {$msb + 1}]
}

# Traces all chains of TOP and checks that they hold every scan flop exactly once
proc trace_level {file_name top part_table} {
  set design [read_module $file_name $top]
  lassign $design cells
  set count [chain_count $file_name $top]
  set table [dict create]
  set seen [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [trace_chain $design $chain $part_table] length inversion flops
    if {$length == 0} {
      fail "chain $chain holds no flop"
    }
    foreach flop $flops {
      if {[dict exists $seen $flop]} {
        fail "$flop is on chains [dict get $seen $flop] and $chain"
      }
      dict set seen $flop $chain
    }
    dict set table $chain [list $length $inversion]
  }

  # Every register must be a scan flop on some chain
  set unscanned {}
  set scan_flops 0
  dict for {cell master} $cells {
    if {[string match SDFH* $master] || [dict exists $seen $cell]} {
      incr scan_flops
      if {![dict exists $seen $cell]} {
        lappend unscanned $cell
      }
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $master]} {
      lappend unscanned $cell
    }
  }
  puts "SCAN $top: $scan_flops scan flops in $count chains"
  foreach cell $unscanned {
    puts "SCAN unscanned $top [dict get $cells $cell] $cell"
  }
  dict incr ::unscanned_count $top [llength $unscanned]
  return $table
}

# MAIN
set unscanned_count [dict create]
# A table line holds 2 * length + inversion of one chain in hex. Chains of the top that pass through a
# partition take that partition's chains from PART_NETLIST.v.
lassign $argv netlist top table_file part_netlist
if {$table_file eq ""} {
  fail "usage: scan_chains.tcl NETLIST TOP TABLE \[PART_NETLIST\]"
}
set part_table [dict create]
if {$part_netlist ne ""} {
  set part_table [trace_level $part_netlist rach_part {}]
}
set table [trace_level $netlist $top $part_table]

set channel [open $table_file w]
dict for {chain entry} $table {
  lassign $entry length inversion
  puts $channel [format %08x [expr {2 * $length + $inversion}]]
  puts "SCAN chain $chain: $length flops, [expr {$inversion ? {inverting} : {not inverting}}]"
}
close $channel

# Registers outside the chains fail the check, but the chains are still written for the shift test
dict for {level count} $unscanned_count {
  if {$count > 0} {
    puts "SCAN FAIL $level: $count registers on no chain"
    exit 3
  }
}
