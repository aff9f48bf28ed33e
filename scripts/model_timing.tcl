set output $::env(MODEL_TIMING_OUTPUT)
set corner $::env(MODEL_TIMING_CORNER)
set mode $::env(MODEL_TIMING_MODE)
set run ${corner}_$mode
file mkdir $output

# port groups, first match wins
set port_groups {
  scan_in scan_in* scan_out scan_out* scan_en scan_en
  dp_in dp_* dp_out dp_* pg_in pg* pg_out pg* rp_in rp_* rp_out rp_*
}

proc port_group { port } {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach { group pattern } $::port_groups {
    if { ![string match $pattern $name] } {
      continue
    }
    if { [string match *_in $group] && $direction ne "input" } {
      continue
    }
    if { [string match *_out $group] && $direction ne "output" } {
      continue
    }
    return $group
  }
  return ""
}

# setup and hold slack of every grouped port, in ps; an untimed port is INF
proc write_port_slacks { file } {
  set channel [open $file w]
  foreach port [get_ports *] {
    set group [port_group $port]
    if { $group eq "" } {
      continue
    }
    puts $channel [list [get_full_name $port] $group [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $channel
}

proc read_libraries { } {
  foreach library $::env(MODEL_TIMING_LIBS) {
    read_liberty $library
  }
}

# routed top with the slices by their views; the constraints take the mean
# clock arrival here, and the model session gets it as a number
if { $::env(MODEL_TIMING_STEP) eq "layout" } {
  read_libraries
  read_db $::env(MODEL_TIMING_DATABASE)
  read_spef $::env(MODEL_TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_TIMING_SDC)
  set_propagated_clock [all_clocks]
  # set_load is timed only once the parasitics are read again
  read_spef $::env(MODEL_TIMING_SPEF)

  set channel [open $output/$run.means w]
  foreach clock {clk reg_clk} {
    puts $channel [list $clock [mean_clock_arrival $clock]]
  }
  close $channel
  write_port_slacks $output/$run.layout
  exit
}

# the constraints with each mean_arrival replaced by the layout's number;
# files that they source from the repository are written in
proc fixed_means { file means } {
  set lines {}
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if { [regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included] } {
      lappend lines {*}[fixed_means $included $means]
      continue
    }
    dict for { clock mean } $means {
      set line [string map [list "\[mean_arrival $clock\]" $mean] $line]
    }
    lappend lines $line
  }
  close $channel
  return $lines
}

set channel [open $output/$run.means r]
set means [string trim [read $channel]]
close $channel
set sdc $output/$run.sdc
set channel [open $sdc w]
puts $channel [join [fixed_means $::env(MODEL_TIMING_SDC) $means] \n]
close $channel

# one instance of the model under a top with the layout's ports, declared
# as in the routed netlist
set channel [open $::env(MODEL_TIMING_NETLIST) r]
set declarations {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port] } {
    lappend declarations $direction [string trim $range] $port
  } elseif { [regexp {^\s*(wire|endmodule)\y} $line] } {
    break
  }
}
close $channel
set ports [lmap { direction range port } $declarations { set port }]
set wrapper $output/rse_top_model.v
set channel [open $wrapper w]
puts $channel "module rse_top_model ([join $ports {, }]);"
foreach { direction range port } $declarations {
  puts $channel "  $direction $range $port;"
}
puts $channel "  rse_top u_model ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $channel "endmodule"
close $channel

read_libraries
read_liberty $::env(MODEL_TIMING_LIBERTY)
read_verilog $wrapper
link_design rse_top_model
read_sdc $sdc
set_propagated_clock [all_clocks]
write_port_slacks $output/$run.model

# compare by group over the ports that both sides time. A port that only
# the model times is held constant in the layout (the top's scan outputs,
# ANDed with scan_en held low in func), which a model without functions
# can't see, so it is listed as pessimism only. A port that only the layout
# times has no arc in the model and fails
proc read_slacks { file } {
  set slacks {}
  set channel [open $file r]
  while { [gets $channel line] >= 0 } {
    lassign $line port group setup hold
    dict set slacks $port [list $group $setup $hold]
  }
  close $channel
  return $slacks
}

proc timed { slack } {
  expr { [string is double -strict $slack] && abs($slack) < 1e20 }
}

proc worst { slacks } {
  if { [llength $slacks] == 0 } {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

set layout [read_slacks $output/$run.layout]
set model [read_slacks $output/$run.model]
if { [dict size $layout] == 0 || [dict size $model] == 0 } {
  puts "model_timing: $run FAIL, no port slack from the layout or the model"
  exit 1
}
set members {}
foreach { group - } $port_groups {
  dict set members $group {}
}
foreach port [lsort -unique [concat [dict keys $layout] [dict keys $model]]] {
  set group [lindex [expr { [dict exists $layout $port] ? [dict get $layout $port] : [dict get $model $port] }] 0]
  dict lappend members $group $port
}

set tolerance $::env(MODEL_TIMING_TOLERANCE)
set failures 0
set compared 0
set summary [open $output/$run.txt w]
foreach { group - } $port_groups {
  foreach check {setup hold} index {1 2} {
    set ours {}
    set theirs {}
    set only_layout {}
    set only_model {}
    set largest 0.0
    set largest_port "-"
    foreach port [dict get $members $group] {
      set at_layout [expr { [dict exists $layout $port] ? [lindex [dict get $layout $port] $index] : "INF" }]
      set at_model [expr { [dict exists $model $port] ? [lindex [dict get $model $port] $index] : "INF" }]
      if { [timed $at_layout] && [timed $at_model] } {
        lappend ours $at_layout
        lappend theirs $at_model
        if { abs($at_model - $at_layout) > abs($largest) } {
          set largest [expr { $at_model - $at_layout }]
          set largest_port $port
        }
      } elseif { [timed $at_layout] } {
        lappend only_layout $port
      } elseif { [timed $at_model] } {
        lappend only_model $at_model
      }
    }
    if { [llength $ours] == 0 && [llength $only_layout] == 0 && [llength $only_model] == 0 } {
      puts $summary [list $group $check untimed]
      puts [format "model_timing: %s %-8s %-5s not timed" $run $group $check]
      continue
    }
    set verdict ok
    set difference "-"
    if { [llength $ours] } {
      incr compared
      set difference [format %+.1f [expr { [worst $theirs] - [worst $ours] }]]
      if { abs($difference) > $tolerance || abs($largest) > $tolerance } {
        set verdict FAIL
      }
    }
    if { [llength $only_layout] } {
      set verdict FAIL
    }
    puts $summary [list $group $check [worst $ours] [worst $theirs] $difference [llength $ours] \
      [format %+.1f $largest] $largest_port [llength $only_layout] [llength $only_model] [worst $only_model] $verdict]
    set line [format "%-8s %-5s layout %8s ps, model %8s ps, model minus layout %6s ps over %5d ports, at most %+.1f ps at a port (%s)" \
      $group $check [worst $ours] [worst $theirs] $difference [llength $ours] $largest $largest_port]
    if { [llength $only_layout] } {
      append line "; [llength $only_layout] timed only in the layout ([lindex $only_layout 0] ...)"
    }
    if { [llength $only_model] } {
      append line "; [llength $only_model] timed only in the model, worst [worst $only_model] ps"
    }
    puts "model_timing: $run $line $verdict"
    if { $verdict ne "ok" } {
      incr failures
    }
  }
}
close $summary
if { $compared == 0 } {
  puts "model_timing: $run FAIL, no port group timed on both sides"
  exit 1
}
if { $failures } {
  puts "model_timing: $run FAIL, $failures group checks beyond $tolerance ps or unmatched"
  exit 1
}
puts "model_timing: $run within $tolerance ps"
