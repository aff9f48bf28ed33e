set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label "$design $mode [string tolower $corner]"

proc fail { message } {
  global label
  puts "handoff_sdc: FAIL $label: $message"
  exit 1
}

proc project_path { path } {
  set root [pwd]/
  if { [string first $root $path] == 0 } {
    return [string range $path [string length $root] end]
  }
  return $path
}

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# set_load in the constraints is only timed once the parasitics are read again
read_spef $::env(HANDOFF_SPEF)

set arrival_commands {mean_clock_arrival at_mean_arrival}

# worst slack of every endpoint, and the worst of all, as this session times them
if { $::env(HANDOFF_STEP) eq "time" } {
  if { $::env(HANDOFF_ROLE) eq "handoff" } {
    foreach command $arrival_commands {
      if { [info commands $command] ne "" } {
        fail "$command is defined after reading [file tail $::env(HANDOFF_SDC)], so it sourced the sign-off helper"
      }
    }
  }
  set slacks [dict create worst [list [sta::worst_slack -max] [sta::worst_slack -min]]]
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set key [list $delay [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if { ![dict exists $slacks $key] || $slack < [dict get $slacks $key] } {
        dict set slacks $key $slack
      }
    }
  }
  set channel [open $::env(HANDOFF_RESULT) w]
  dict for { key slack } $slacks {
    puts $channel [list $key $slack]
  }
  close $channel

  if { ![info exists ::env(HANDOFF_AGAINST)] } {
    exit
  }

  # against the project's constraints on the same layout
  set project {}
  set channel [open $::env(HANDOFF_AGAINST) r]
  while { [gets $channel line] >= 0 } {
    dict set project {*}$line
  }
  close $channel
  set largest 0.0
  set missing 0
  foreach key [lsort -unique [concat [dict keys $project] [dict keys $slacks]]] {
    if { $key eq "worst" } {
      continue
    }
    if { ![dict exists $project $key] || ![dict exists $slacks $key] } {
      incr missing
      continue
    }
    set largest [expr { max($largest, abs([dict get $slacks $key] - [dict get $project $key])) }]
  }
  lassign [dict get $project worst] project_setup project_hold
  lassign [dict get $slacks worst] setup hold
  set setup_difference [expr { round(($setup - $project_setup) * 100) / 100.0 }]
  set hold_difference [expr { round(($hold - $project_hold) * 100) / 100.0 }]
  set agree [expr { abs($setup_difference) <= 0.1 && abs($hold_difference) <= 0.1 && $largest <= 0.1 && $missing == 0 }]
  set row [format "%-9s %-5s %-6s %9.1f %9.1f %+7.2f %9.1f %9.1f %+7.2f %9d %8.2f %s" $design $mode \
    [string tolower $corner] $project_setup $setup $setup_difference $project_hold $hold $hold_difference \
    [expr { [dict size $slacks] - 1 }] $largest [expr { $agree ? "agree" : "DIFFER" }]]
  if { $missing } {
    append row " ($missing endpoints timed in one session only)"
  }
  set channel [open $::env(HANDOFF_ROW) w]
  puts $channel $row
  close $channel
  puts $row
  if { !$agree } {
    fail "the hand-off constraints give other slack than the project's"
  }
  exit
}

# mean arrival of every clock at this corner
set output $::env(HANDOFF_OUTPUT)
set channel [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set mean [mean_clock_arrival $clock]
  if { $mean == 0.0 } {
    fail "no arrival of $clock could be taken"
  }
  puts $channel [list $design $mode [string tolower $corner] $clock mean [format %.3f $mean]]
}
close $channel

# the project's constraints with the files that they source written in,
# without the sign-off helper and the procs that call it, and with each
# arrival that the session took in place of its call
proc handoff_lines { file } {
  global arrival_commands corner design
  set lines {}
  set channel [open $file r]
  set command ""
  foreach line [split [read $channel] \n] {
    if { $command eq "" && [regexp {^\s*(#|$)} $line] } {
      lappend lines $line
      continue
    }
    append command $line
    if { ![info complete $command] } {
      append command \n
      continue
    }
    set line $command
    set command ""

    if { [regexp {^\s*source\s+(\S+)\s*$} $line -> included] } {
      if { $included ne "/opt/signoff/sdc.tcl" } {
        if { ![file readable $included] } {
          fail "$file sources $included, which can't be read"
        }
        lappend lines {*}[handoff_lines $included]
      }
      continue
    }

    if { [regexp {^\s*proc\s+(\S+)} $line -> name] && [regexp "\\y([join $arrival_commands |])\\y" $line] } {
      lappend arrival_commands $name
      continue
    }

    if { [regexp {^(\s*)set\s+(\w+)\s+\[(\S+)\s+(\S+)\]\s*$} $line -> indent variable call clock] \
      && $call in $arrival_commands } {
      if { [dict exists $::replaced $variable] } {
        fail "$variable takes an arrival twice"
      }
      set value [set ::$variable]
      set mean [format %.3f [mean_clock_arrival $clock]]
      if { [string is double -strict $value] } {
        if { $value == 0.0 } {
          fail "$variable: no arrival of $clock could be taken"
        }
        set value [format %.3f $value]
        lappend lines "${indent}# mean arrival of $clock at the registers of $design at $corner"
        lappend lines "${indent}set $variable $value"
      } elseif { [dict exists $value -reference_pin] } {
        set pin [get_full_name [dict get $value -reference_pin]]
        if { [regexp {[{}\\]} $pin] || [llength [get_pins -quiet $pin]] != 1 } {
          fail "$variable: the reference pin $pin can't be named in the constraints"
        }
        lappend lines "${indent}# register nearest the mean arrival of $clock at the registers of $design at $corner (mean $mean ps)"
        lappend lines "${indent}# it stays a pin because inputs count from its late arrival for setup and its early one for hold, and"
        lappend lines "${indent}# each output gets back the clock path that it shares with its launching register, so no one number"
        lappend lines "${indent}# gives every port the slack of the project's constraints"
        lappend lines "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        set value $pin
      } else {
        fail "$variable: no arrival of $clock could be taken (the constraints got '$value')"
      }
      dict set ::replaced $variable [list $clock $value $mean]
      continue
    }

    lappend lines $line
  }
  close $channel
  if { $command ne "" } {
    fail "$file ends inside a command"
  }
  return $lines
}
set replaced {}
set lines [handoff_lines $::env(HANDOFF_SDC)]

# nothing may be left that sources a file or takes an arrival
foreach line $lines {
  if { [regexp {^\s*#} $line] } {
    continue
  }
  if { [regexp "\\y(source|[join $arrival_commands |])\\y" $line word] } {
    fail "'$word' is left in the hand-off constraints: [string trim $line]"
  }
}
if { [dict size $replaced] == 0 } {
  fail "[file tail $::env(HANDOFF_SDC)] takes no arrival"
}

set first "# generated by make handoff (scripts/handoff_sdc.tcl) from [project_path $::env(HANDOFF_SDC)]"
append first " on the routed database [project_path $::env(HANDOFF_DATABASE)] with [project_path $::env(HANDOFF_SPEF)] at $corner"
append first ", $::env(HANDOFF_RUN); do not edit"
set channel [open $output w]
puts $channel $first
puts $channel [string trimright [join $lines \n]]
close $channel

set channel [open $::env(HANDOFF_ARRIVALS) a]
dict for { variable taken } $replaced {
  lassign $taken clock value mean
  if { ![string is double -strict $value] } {
    # early and late arrival of the reference register's rising edge
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $value]]
    set early -
    set late -
    regexp [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} $clock] $text -> early late
    puts $channel "$design $mode [string tolower $corner] $clock reference $value early $early late $late"
  }
}
close $channel
dict for { variable taken } $replaced {
  lassign $taken clock value mean
  puts "handoff_sdc: $label $variable = $value ($clock mean $mean ps)"
}
