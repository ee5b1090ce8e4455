lassign $argv netlist module port output
set channel [open $netlist]
set text [read $channel]
close $channel

set start [string first "module $module " $text]
if {$start < 0} {
  set start [string first "module $module\(" $text]
}
set header_end [string first ");" $text $start]
if {$start < 0 || $header_end < 0} {
  puts "drop_port: no module $module in $netlist"
  exit 1
}

# PORT LIST
set open [string first "(" $text $start]
set ports [lmap name [split [string range $text [expr {$open + 1}] [expr {$header_end - 1}]] ,] {string trim $name}]
set kept [lsearch -all -inline -exact -not $ports $port]
if {[llength $kept] == [llength $ports]} {
  puts "drop_port: $module has no port $port"
  exit 1
}
set header "[string range $text $start $open][join $kept ",\n    "]"
set text "[string range $text 0 [expr {$start - 1}]]$header[string range $text $header_end end]"

# DECLARATION
set pattern "\n(\\s*)output(\\s+\\\[\\d+:\\d+\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;"
if {[regsub -start $start $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
  puts "drop_port: no output declaration of $port"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
