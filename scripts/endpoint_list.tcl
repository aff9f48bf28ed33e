# one line a timing endpoint of the timer: pin, worst setup or hold slack in
# ps and the startpoint of that path, or "none -" where no path of the check
# ends. Each slack must be the pin's own, and an endpoint that find_timing_paths
# left out must end no path.
proc write_endpoint_slacks { file check } {
  set delay [dict get {setup max hold min} $check]
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if { ![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0] } {
      dict set worst $pin [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }

  set pathless {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if { [dict exists $worst $name] } {
      set own [get_property $pin slack_$delay]
      if { abs($own - [lindex [dict get $worst $name] 0]) > 0.01 } {
        puts "endpoint_slack: FAIL $check slack of $name is $own ps, its worst path [lindex [dict get $worst $name] 0] ps"
        exit 1
      }
    } elseif { [llength [find_timing_paths -to $pin -path_delay $delay]] > 0 } {
      puts "endpoint_slack: FAIL $check paths end at $name, but none was listed"
      exit 1
    } else {
      lappend pathless $name
    }
  }

  if { [dict size $worst] + [llength $pathless] != [sta::endpoint_count] } {
    puts "endpoint_slack: FAIL $check [dict size $worst] endpoints end paths and [llength $pathless] none, of [sta::endpoint_count]"
    exit 1
  }

  set channel [open $file w]
  dict for { pin entry } $worst {
    lassign $entry slack startpoint
    puts $channel [format "%s\t%.3f\t%s" $pin $slack $startpoint]
  }
  foreach pin $pathless {
    puts $channel "$pin\tnone\t-"
  }
  close $channel
  puts "endpoint_slack: $check [dict size $worst] endpoints written, [sta::endpoint_count] in the timer, [llength $pathless] of them end no path"
}
