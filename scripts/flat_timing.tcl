set output $::env(FLAT_OUTPUT)
file mkdir $output

# worst setup or hold slack of the paths through the given pins
proc worst_through { pins delay } {
  set worst 1e30
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# FLAT_ENDPOINTS (setup, hold or both) also lists the slack of every endpoint
# in the views and flat sessions
set endpoint_checks {}
if { [info exists ::env(FLAT_ENDPOINTS)] } {
  set endpoint_checks $::env(FLAT_ENDPOINTS)
  source [file dirname [info script]]/endpoint_list.tcl
}

# top netlist and, until the top is routed, parasitics estimated from its
# placement; the slices are black boxes in this session
if { $::env(FLAT_STEP) eq "prepare" } {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_db $::env(FLAT_TOP_DATABASE)
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [llength [lsearch -all -inline -not [lmap mterm [$master getMTerms] { $mterm getSigType }] {[PG]*}]] == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output/rse_top.v
  if { $::env(FLAT_TOP_SPEF) eq "" } {
    source $::env(FLAT_SET_RC)
    estimate_parasitics -placement -spef_file $output/rse_top_estimated.spef
  }
  exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# the port budgets count from the mean clock arrival at the top's own
# registers. The top's sign-off reads each slice as a macro, whereas flat the
# slices' flops would join that mean, so this session takes it with the slices
# by their timing views of this corner and writes it for the flat session
if { $::env(FLAT_STEP) eq "views" } {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_verilog $output/rse_top.v
  link_design rse_top
  source $::env(FLAT_TIMER_SETTINGS)
  if { $::env(FLAT_TOP_SPEF) ne "" } {
    read_spef $::env(FLAT_TOP_SPEF)
  } else {
    read_spef $output/rse_top_estimated.spef
  }
  set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
  read_sdc $::env(FLAT_SDC)
  if { $::env(FLAT_CLOCK_TREE) } {
    set_propagated_clock [all_clocks]
  }

  # the slices' boundary as their timing views give it, for the flat session
  # to compare
  set boundary [get_pins -of_objects [get_cells u_slice*]]
  set channel [open $output/${corner}_${mode}.views w]
  puts $channel "setup [worst_through $boundary max]"
  puts $channel "hold [worst_through $boundary min]"
  close $channel

  set channel [open $output/${corner}_${mode}.means w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $channel "$clock [mean_clock_arrival $clock]"
  }
  close $channel
  foreach check $endpoint_checks {
    write_endpoint_slacks $output/${corner}_${mode}.views.$check $check
  }
  exit
}

# the constraints as read, each mean_arrival replaced by the mean that the
# views session took, and the files that they source written in
proc with_means { file means } {
  set lines {}
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if { [regexp {^\s*source\s+(\S+)\s*$} $line -> included] && $included ne "/opt/signoff/sdc.tcl" } {
      lappend lines {*}[with_means $included $means]
      continue
    }
    dict for { clock mean } $means {
      set line [string map [list "\[mean_arrival $clock\]" $mean] $line]
    }
    if { [string first {[mean_arrival } $line] >= 0 } {
      puts "flat_timing: no mean arrival taken for: [string trim $line]"
      exit 1
    }
    lappend lines $line
  }
  close $channel
  return $lines
}
set channel [open $output/${corner}_${mode}.means r]
set means [string trim [read $channel]]
close $channel
set sdc $output/${corner}_${mode}.sdc
set channel [open $sdc w]
puts $channel [join [with_means $::env(FLAT_SDC) $means] \n]
close $channel
dict for { clock mean } $means {
  puts "flat_timing: $clock counts from the mean arrival, [format %.1f $mean] ps"
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $output/rse_top.v
link_design rse_top
source $::env(FLAT_TIMER_SETTINGS)

# parasitics: the top's own, then each slice copy's under its instance
set slices [lsort [lmap cell [get_cells u_slice*] { get_full_name $cell }]]
if { $::env(FLAT_TOP_SPEF) ne "" } {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  read_spef $output/rse_top_estimated.spef
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# clocks are propagated once the tree is built; before that every clock, the
# slices' included, stays ideal
read_sdc $sdc
if { $::env(FLAT_CLOCK_TREE) } {
  set_propagated_clock [all_clocks]
}

# the slice's own derates on its macros hold in the flat view too
set channel [open $::env(FLAT_SLICE_SDC) r]
while { [gets $channel line] >= 0 } {
  if { [regexp {^set_timing_derate .*get_lib_cells} $line] } {
    eval $line
  }
}
close $channel

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

set boundary [get_pins -of_objects [get_cells u_slice*]]
set report $output/${corner}_${mode}.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -through $boundary -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# the same boundary flat, against the slices' timing views
set channel [open $output/${corner}_${mode}.views r]
set views [string trim [read $channel]]
close $channel
foreach delay {max min} label {setup hold} {
  set flat [worst_through $boundary $delay]
  set model [dict get $views $label]
  puts [format "flat_timing: boundary %s flat %.1f ps, with the slices' views %.1f ps, flat minus views %+.1f ps" \
    $label $flat $model [expr { $flat - $model }]]
}

set summary [open $output/${corner}_${mode}.txt w]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  puts $summary "$name [format %.1f $value]"
}
close $summary

foreach check $endpoint_checks {
  write_endpoint_slacks $output/${corner}_${mode}.$check $check
}
