set level $::env(FLOW_CHECK_LEVEL)
set out $::env(FLOW_CHECK_DIR)
file mkdir $out
set errors {}
set results {}

proc error_out { message } {
  global errors
  lappend errors $message
  puts "flow_check: FAIL $message"
}

# kind: one key of the pending list; figure: empty when nothing fails
proc result { kind figure { detail "" } } {
  global results level
  set key flow_${level}_$kind
  lappend results [list $key $figure $detail]
  if { $figure eq "" } {
    puts "flow_check: ok   $key $detail"
  } else {
    puts "flow_check: miss $key $figure $detail"
  }
}

proc stop_here {} {
  global errors out level
  set channel [open $out/$level.txt w]
  foreach message $errors {
    puts $channel "FAIL $message"
  }
  puts $channel "FLOW CHECK FAIL"
  close $channel
  puts "FLOW CHECK FAIL"
  exit 1
}

# last stage reached
set stages {place cts grt route final}
if { [info exists ::env(FLOW_CHECK_DEF)] } {
  set stage $::env(FLOW_CHECK_STAGE)
  set database $::env(FLOW_CHECK_DEF)
  if { ![file readable $database] } {
    error_out "can't read $database"
    stop_here
  }
} else {
  set stage ""
  set database ""
  set previous ""
  foreach { name file } $::env(FLOW_CHECK_STAGES) {
    set path $::env(RESULTS_DIR)/$file
    if { ![file exists $path] } {
      continue
    }
    # a database older than the stage before it is left from an earlier run
    if { $previous ne "" && [file mtime $path] < [file mtime $previous] } {
      puts "flow_check: $file is older than [file tail $previous], so it is taken as stale"
      break
    }
    set stage $name
    set database $path
    set previous $path
  }
}
if { $stage ni $stages } {
  error_out "$level has no placed database under $::env(RESULTS_DIR) (last stage '$stage')"
  stop_here
}
set tree_built [expr { $stage ni {place} }]
set routed [expr { $stage in {route final} }]
puts "flow_check: $level reached $stage, checking [file tail $database]"

# libraries by corner
set corners {}
if { [info exists ::env(SLOW_LIB_FILES)] && $::env(SLOW_LIB_FILES) ne "" } {
  dict set corners SS $::env(SLOW_LIB_FILES)
} elseif { $::env(CORNER) eq "WC" } {
  dict set corners SS $::env(LIB_FILES)
}
if { [info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne "" } {
  dict set corners FF $::env(FAST_LIB_FILES)
}
if { ![dict exists $corners SS] } {
  error_out "the flow's settings give no slow corner"
  stop_here
}
if { $tree_built && ![dict exists $corners FF] } {
  error_out "the clock tree is built but the flow's settings give no fast corner for hold"
  stop_here
}
# every library is read into the one default scene; each mode and corner gets
# a scene of its own with that corner's libraries alone further down
dict for { corner files } $corners {
  foreach file $files {
    read_liberty $file
  }
}

if { [string match *.def $database] } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# macros: placed, on the manufacturing grid, inside the core, unrotated and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    lappend illegal "$name [$inst getPlacementStatus]"
    continue
  }
  lassign [$inst getLocation] x y
  if { $grid > 0 && ($x % $grid || $y % $grid) } {
    lappend illegal "$name off the $grid-unit grid at ($x, $y)"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend illegal "$name rotated [$inst getOrient]"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if { ![llength $macros] } {
  error_out "no macro in $level"
} elseif { [llength $illegal] } {
  result macro "[llength $illegal] of [llength $macros] macros illegal" [lindex $illegal 0]
  foreach item $illegal {
    puts "flow_check:   $item"
  }
} else {
  result macro "" "[llength $macros] macros placed legally"
}

# placement legality of every instance
set report $out/${level}_placement.rpt
file delete $report
if { [catch { check_placement -verbose -report_file_name $report } message] } {
  result placement "illegal placement" "$message, see $report"
} else {
  result placement "" "legal"
}

# supplies: each grid in one piece, and every supply pin on a net
set supplies {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supplies $net
  }
}
set open_grids {}
foreach net $supplies {
  set name [$net getName]
  set report $out/${level}_grid_$name.rpt
  file delete $report
  if { [catch { check_power_grid -net $name -error_file $report } message] } {
    lappend open_grids "$name: $message"
  }
}
set floating 0
set first_floating ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [$iterm getSigType] } {
      incr floating
      if { $first_floating eq "" } {
        set first_floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { ![llength $supplies] } {
  error_out "no supply net in $level"
} elseif { [llength $open_grids] || $floating } {
  set figure {}
  if { [llength $open_grids] } {
    lappend figure "[llength $open_grids] grids open"
  }
  if { $floating } {
    lappend figure "$floating supply pins unconnected (first $first_floating)"
  }
  result supply [join $figure {, }] [join $open_grids {; }]
} else {
  result supply "" "[join [lmap net $supplies { $net getName }] {, }] connected"
}

# routing: every signal net of two pins or more has wire, and the router's count
if { $routed } {
  set unrouted 0
  set first_unrouted ""
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL" } {
      incr unrouted
      if { $first_unrouted eq "" } {
        set first_unrouted [$net getName]
      }
    }
  }
  if { $unrouted } {
    result unrouted "$unrouted nets" "first $first_unrouted"
  } else {
    result unrouted "" "every net routed"
  }

  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set log $::env(FLOW_CHECK_ROUTE_LOG)
  if { ![file readable $report] || ![file readable $log] } {
    error_out "the router's report or log is missing ($report, $log)"
  } else {
    set channel [open $report r]
    set listed [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set channel [open $log r]
    set counts [regexp -all -inline {Number of violations = ([0-9]+)\.} [read $channel]]
    close $channel
    if { ![llength $counts] } {
      error_out "$log gives no count of violations"
    } elseif { [lindex $counts end] != $listed } {
      error_out "$log counts [lindex $counts end] violations but $report lists $listed"
    } elseif { $listed } {
      result drc "$listed violations" "see $report"
    } else {
      result drc "" "no violation"
    }
  }
}

# census of the same netlist; its DEF reader is far slower than its Verilog one on a full level
if { [string match *.def $database] } {
  set netlist $database
} else {
  set netlist $out/$level.v
  write_verilog $netlist
}
set report $out/${level}_census.txt
file delete $report
catch { exec tclsh scripts/census.tcl {*}$::env(FLOW_CHECK_CENSUS) -out $report $netlist 2>@1 } census_log
if { ![file readable $report] } {
  error_out "census wrote no report: $census_log"
} else {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^removed cells +([0-9]+) } $text -> removed]
       || ![regexp -line {^unknown masters +([0-9]+) } $text -> unknown] } {
    error_out "$report has no count of removed cells or unknown masters"
  } elseif { $removed || $unknown } {
    result census "$removed removed cells, $unknown unknown masters" "see $report"
  } else {
    result census "" "no removed cell"
  }

  # the census's own bars on threshold share, hold repair and gating
  foreach { kind bar } { slvt "SLVT share of instances" hold_area "hold buffer area share" gated "gated flip-flops" } {
    if { ![regexp -line "^$bar +(\\S+) +(.+?) +(pass|FAIL)\$" $text -> value limit verdict] } {
      error_out "$report has no line '$bar'"
    } elseif { $verdict eq "pass" } {
      result $kind "" "$value ($limit)"
    } else {
      result $kind "$value against $limit" "see $report"
    }
  }
}

# one timing mode and scene for each mode and corner, named MODE_CORNER, each
# with that corner's libraries: the top's port budgets count from the mean
# clock arrival as a number, which differs between corners. The first names
# replace mode default and scene default
set scenes {}
foreach { mode sdc } $::env(FLOW_CHECK_MODES) {
  foreach corner [dict keys $corners] {
    set name ${mode}_$corner
    set_mode $name
    define_scene $name -mode $name -liberty [dict get $corners $corner]
    dict set scenes $mode $corner $name
  }
}

# parasitics for the stage, in every scene; read or estimated again once the
# constraints are in, so that their loads count
source $::env(PLATFORM_DIR)/setRC.tcl
switch -- $stage {
  place - cts {
    set parasitics "placement estimate"
  }
  grt {
    set parasitics "global route estimate"
  }
  default {
    set spef $::env(RESULTS_DIR)/6_final.spef
    if { $stage eq "final" && [file exists $spef] && [file mtime $spef] >= [file mtime $database] } {
      set parasitics "extracted, [file tail $spef]"
    } else {
      set spef $out/$level.spef
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $spef
      set parasitics "extracted here"
    }
  }
}
proc stage_parasitics {} {
  global stage spef
  switch -- $stage {
    place - cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    default { read_spef $spef }
  }
}
stage_parasitics

# constraints of each mode, read for each corner; the port budgets follow the
# mean clock arrival once the tree exists
set ::clock_tree_built $tree_built
set not_found {}
set unread {}
dict for { mode by_corner } $scenes {
  set sdc [dict get $::env(FLOW_CHECK_MODES) $mode]
  if { ![file readable $sdc] } {
    error_out "can't read $sdc"
    lappend unread $mode
    continue
  }
  dict for { corner name } $by_corner {
    set ::port_scene $name
    if { [catch { tee -variable text [list read_sdc -mode $name $sdc] } message] } {
      error_out "$sdc at $corner: $message"
      lappend unread $mode
      break
    }
    if { $corner eq "SS" } {
      foreach line [split $text \n] {
        if { [regexp {^\[WARNING STA-[0-9]+\] .*not found} $line] } {
          lappend not_found "$mode: $line"
        }
      }
    }
    if { $tree_built } {
      set_mode $name
      set_propagated_clock [all_clocks]
    }
  }
}
unset -nocomplain ::port_scene
foreach mode [lsort -unique $unread] {
  dict unset scenes $mode
}
stage_parasitics
if { ![dict size $scenes] } {
  error_out "no mode's constraints could be read"
} elseif { [llength $not_found] } {
  result sdc "[llength $not_found] objects not found" [lindex $not_found 0]
  set channel [open $out/${level}_sdc.txt w]
  puts $channel [join $not_found \n]
  close $channel
} else {
  result sdc "" "every constraint matched"
}

# unconstrained endpoints
set unconstrained {}
foreach mode [dict keys $scenes] {
  set_mode [dict get $scenes $mode SS]
  set report $out/${level}_unconstrained_$mode.txt
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report r]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set count 0
  set names {}
  foreach line $lines {
    if { [regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count] } {
      continue
    }
    if { [regexp {^  (\S+)$} $line -> name] } {
      lappend names $name
      continue
    }
    if { [regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\] } $line] } {
      puts "flow_check: note $line"
      continue
    }
    if { $line ne "" } {
      error_out "unparsed line in $report: $line"
    }
  }
  if { $count != [llength $names] } {
    error_out "$report counts $count unconstrained endpoints but lists [llength $names]"
  }
  if { $count } {
    lappend unconstrained "$mode $count (first [lindex $names 0])"
  }
}
if { ![dict size $scenes] } {
  puts "flow_check: no mode, so endpoints and slack are unchecked"
} elseif { [llength $unconstrained] } {
  result unconstrained "[join $unconstrained {, }]" "unconstrained endpoints by mode"
} else {
  result unconstrained "" "no unconstrained endpoint in [join [dict keys $scenes] {, }]"
}

puts "flow_check: parasitics $parasitics"

# slack: setup at SS, hold at SS and, once the tree is built, at FF
set checks [list max SS min SS]
if { $tree_built } {
  lappend checks min FF
}
set timing_report $out/${level}_timing.rpt
file delete $timing_report
set setup {}
set hold {}
set untimed {}
foreach mode [dict keys $scenes] {
  foreach { delay corner } $checks {
    set scene [dict get $scenes $mode $corner]
    set_mode $scene
    set worst [sta::worst_slack -$delay -corner $scene]
    set total [sta::total_negative_slack -$delay -corner $scene]
    set label [expr { $delay eq "max" ? "setup" : "hold" }]
    if { $worst > 1e20 } {
      error_out "no timed path in $mode at $corner ($label)"
      lappend untimed $label
      continue
    }
    puts [format "flow_check: %-5s %-6s %s worst %.1f ps, total %.1f ps" $label $mode $corner $worst $total]
    report_checks -path_delay $delay -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $timing_report
    if { $worst < 0 } {
      lappend $label [format "%.1f ps worst, %.1f ps total (%s %s)" $worst $total $mode $corner]
    }
  }
}
foreach label {setup hold} {
  if { ![dict size $scenes] || $label in $untimed } {
    continue
  } elseif { [llength [set $label]] } {
    result $label [join [set $label] {; }] "$parasitics, see $timing_report"
  } else {
    result $label "" "no negative slack"
  }
}

# pending rows of this check
set pending {}
set pending_file $::env(FLOW_CHECK_PENDING)
set known [lmap item $results { lindex $item 0 }]
if { [file exists $pending_file] } {
  set channel [open $pending_file r]
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string match #* $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(\S.*)$} $line -> key reason] } {
      if { [regexp {^flow_} $line] } {
        error_out "$pending_file:$number has no figure or reason: $line"
      }
      continue
    }
    if { [string first : $key] >= 0 || ![string match flow_${level}_* $key] } {
      continue
    }
    if { [dict exists $pending $key] } {
      error_out "$pending_file:$number lists $key twice"
    }
    dict set pending $key $reason
  }
  close $channel
} else {
  puts "flow_check: no $pending_file, so nothing is listed"
}
set misses {}
foreach item $results {
  lassign $item key figure detail
  if { $figure eq "" } {
    if { [dict exists $pending $key] } {
      error_out "$key is listed in $pending_file but nothing fails under it"
    }
    continue
  }
  lappend misses "$key  $figure"
  if { [dict exists $pending $key] } {
    puts "flow_check: listed $key $figure (pending: [dict get $pending $key])"
  } else {
    error_out "$key $figure, not listed in $pending_file"
  }
}
foreach key [dict keys $pending] {
  if { $key ni $known } {
    error_out "$key in $pending_file is no key that this check judged at $stage"
  }
}

set channel [open $out/$level.misses w]
puts -nonewline $channel [join [lmap line $misses { string cat $line \n }] ""]
close $channel
if { [llength $errors] } {
  stop_here
}
set channel [open $out/$level.txt w]
puts $channel "$level at $stage: [llength $results] checks, [llength $misses] listed misses"
puts $channel "FLOW CHECK PASS"
close $channel
puts "FLOW CHECK PASS"
