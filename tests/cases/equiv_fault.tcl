# swaps the gate that drives the data pin of REGISTER for its dual (AND for
# OR, NAND for NOR), so that the equivalence check must find a difference
lassign $argv source target register

set channel [open $source r]
set text [read $channel]
close $channel

proc pins { body } {
  set result {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    dict set result $pin [string trim $net]
  }
  return $result
}

# register and the net at its data pin
set flop [string map [list @ [string map {. \\. \[ \\\[ \] \\\]} $register]] {\n\s*(\w+)\s+\\@\$_[^\s]*\s*\(([^;]*)\);}]
if { ![regexp -- $flop $text - flop_cell flop_body] } {
  puts stderr "equiv_fault.tcl: no register $register in $source"
  exit 2
}
set data [dict get [pins $flop_body] D]

# gate that drives it
set driver [string map [list @ [string map {[ \\[ ] \\]} $data]] {\n\s*((?:AND|OR|NAND|NOR)\d\w*)\s+(\S+)\s*\([^;]*\.Y\s*\(\s*@\s*\)[^;]*\);}]
if { ![regexp -indices -- $driver $text - cell instance] } {
  puts stderr "equiv_fault.tcl: net $data is not driven by an AND, OR, NAND or NOR gate"
  exit 2
}
set name [string range $text {*}$instance]
set old [string range $text {*}$cell]
regexp {^(N?(?:AND|OR))(.*)$} $old - function rest
set new [string map {NAND NOR NOR NAND AND OR OR AND} $function]$rest
set text [string replace $text {*}$cell $new]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "equiv_fault.tcl: $name drives $data of $register, $old changed to $new"
