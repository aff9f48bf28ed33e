# turns the named outputs of MODULE into plain wires, for a netlist whose
# reference was written without them
lassign $argv source target module
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

set header [string map [list @ $module] {\mmodule\s+@\s*\(([^;]*)\)\s*;}]
if { ![regexp -indices -- $header $text whole names] } {
  puts stderr "equiv_ports.tcl: no module $module in $source"
  exit 2
}

set kept {}
foreach name [split [string range $text {*}$names] ,] {
  if { [string trim $name] ni $ports } {
    lappend kept [string trim $name]
  }
}
set text [string replace $text {*}$names [join $kept ", "]]

foreach port $ports {
  set declaration [string map [list @ $port] {\moutput(\s*\[[^\]]*\])?\s+@\s*;}]
  if { [regsub -- $declaration $text "wire\\1 $port;" text] != 1 } {
    puts stderr "equiv_ports.tcl: no output $port in $source"
    exit 2
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
