set level $::env(CLOCK_LEVEL)
set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]
file delete $report

proc give_up { message } {
  puts "clock_report: FAIL $message"
  exit 1
}

# last stage reached, as the flow check finds it
set stage ""
set database ""
foreach { name file } $::env(CLOCK_STAGES) {
  set path $::env(RESULTS_DIR)/$file
  if { ![file exists $path] } {
    continue
  }
  if { $database ne "" && [file mtime $path] < [file mtime $database] } {
    break
  }
  set stage $name
  set database $path
}
if { $stage ni {cts grt route final} } {
  give_up "$level has no clock tree yet (last stage '$stage')"
}
puts "clock_report: $level reached $stage, reading [file tail $database]"

if { ![info exists ::env(SLOW_LIB_FILES)] || ![info exists ::env(FAST_LIB_FILES)] } {
  give_up "the flow's settings give no slow and fast libraries (SLOW_LIB_FILES, FAST_LIB_FILES)"
}
define_corners SS FF
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner SS $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner FF $file
}
read_db $database

# the clocks are what this report reads; port budgets that count from the
# mean arrival as a number take the slow corner's, as they are not timed here
set ::clock_tree_built 1
set ::port_scene SS
read_sdc $::env(CLOCK_SDC)
unset ::port_scene
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/6_final.spef
if { $stage eq "final" && [file exists $spef] && [file mtime $spef] >= [file mtime $database] } {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} elseif { $stage in {route final} } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# register clock pins; macros and clock gates are no sinks of the tree
set lines {}
lappend lines "Clock tree of $level at $stage ($parasitics), functional mode"
lappend lines ""
lappend lines [format "%-8s %-6s %8s %10s %10s %10s %10s" clock corner sinks min_ps mean_ps max_ps skew_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] } {
      continue
    }
    lappend sinks $pin
  }
  if { ![llength $sinks] } {
    give_up "clock $name reaches no register"
  }
  foreach corner {SS FF} {
    set latencies {}
    foreach pin $sinks {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      if { ![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
        give_up "no rising arrival of $name at [get_full_name $pin] at $corner"
      }
      lappend latencies [expr { ($early + $late) / 2.0 }]
    }
    set sorted [lsort -real $latencies]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
    lappend lines [format "%-8s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $name $corner [llength $sinks] $low $mean $high [expr { $high - $low }]]
  }
}
lappend lines ""
lappend lines "Insertion delay is the mean of the early and late arrival of the rising edge at each register's clock pin."
lappend lines "Skew here is the spread of those delays; the timer's skew between related registers follows."
lappend lines ""

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
foreach corner {SS FF} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
}
puts [join $lines \n]
puts "clock_report: wrote $report"
