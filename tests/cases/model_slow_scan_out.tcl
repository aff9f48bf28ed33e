# adds DELTA ps to the clock-to-output delays of PIN in a copy of a timing
# model, so that the model no longer matches the layout at that port
lassign $argv source target pin delta

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

proc raised { line delta } {
  set result ""
  set last 0
  foreach range [regexp -all -inline -indices {"[-0-9.,e]+"} $line] {
    lassign $range first end
    set values [split [string range $line [expr { $first + 1 }] [expr { $end - 1 }]] ,]
    append result [string range $line $last [expr { $first - 1 }]]
    append result "\"[join [lmap value $values { format %.2f [expr { $value + $delta }] }] ,]\""
    set last [expr { $end + 1 }]
  }
  append result [string range $line $last end]
}

set inside_pin 0
set clocked 0
set delay_table 0
set changed 0
set result {}
foreach line $lines {
  if { [string trim $line] eq "pin(\"$pin\") \{" } {
    set inside_pin 1
  } elseif { $inside_pin && [regexp {^\s*pin\(} $line] } {
    set inside_pin 0
  }
  if { $inside_pin } {
    if { [regexp {^\s*timing\(\)} $line] } {
      set clocked 0
    } elseif { [regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line] } {
      set clocked 1
    } elseif { [regexp {^\s*(\w+)\(} $line -> table] && $table ne "values" } {
      set delay_table [expr { $table in {cell_rise cell_fall} }]
    } elseif { [regexp {^\s*\}} $line] } {
      set delay_table 0
    } elseif { $clocked && $delay_table } {
      set line [raised $line $delta]
      incr changed
    }
  }
  lappend result $line
}
if { $changed == 0 } {
  puts stderr "model_slow_scan_out.tcl: no clock-to-output delay of $pin in $source"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
puts "model_slow_scan_out.tcl: $changed rows of $pin raised by $delta ps"
