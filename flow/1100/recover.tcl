# Threshold recovery on a routed level. Each logic cell outside the clock
# trees steps up to the highest threshold of its function and drive that
# keeps setup at the margin, the hold floor and the slew and load limits.
# The flavors share footprint and pins, so no wire changes; timing comes
# from the routed level's own extraction, and nothing is extracted here,
# since this session writes the database and the DEF.
set level $::env(RECOVER_LEVEL)
set results $::env(RECOVER_RESULTS)
set margin $::env(RECOVER_MARGIN)
set hold_target $::env(RECOVER_HOLD_FLOOR)
set port_margin $::env(RECOVER_PORT_MARGIN)
set batch_size $::env(RECOVER_BATCH)

proc fail { message } {
  puts "recover: FAIL $message"
  exit 1
}

foreach { name value } [list margin $margin port_margin $port_margin hold_floor $hold_target batch $batch_size] {
  if { ![string is double -strict $value] } {
    fail "$name '$value' is not a number"
  }
}
file mkdir $results

# libraries: each file once, slow ones first so that the netlist links to them
foreach library [lsort -unique [concat $::env(RECOVER_SS_LIBS) $::env(RECOVER_FF_LIBS)]] {
  if { ![file readable $library] } {
    fail "no library $library"
  }
}
foreach library $::env(RECOVER_SS_LIBS) {
  read_liberty $library
}
foreach library $::env(RECOVER_FF_LIBS) {
  if { $library ni $::env(RECOVER_SS_LIBS) } {
    read_liberty $library
  }
}
read_db $::env(RECOVER_DB)
source $::env(RECOVER_TIMER_SETTINGS)
set block [ord::get_db_block]

# every corner of every mode is a mode of its own, because the top's
# constraints hold one mean clock arrival per mode
set scenes {}
foreach mode { func shift } {
  foreach corner { ss ff } {
    set scene ${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty $::env(RECOVER_[string toupper $corner]_LIBS)
    lappend scenes $scene
  }
}
read_spef $::env(RECOVER_SPEF)
set ::clock_tree_built 1
foreach scene $scenes {
  set ::port_scene $scene
  set_mode $scene
  read_sdc -mode $scene $::env(RECOVER_[string toupper [lindex [split $scene _] 0]]_SDC)
  set_propagated_clock [all_clocks]
}
unset ::port_scene
set_mode func_ss
set setup_scenes { func_ss shift_ss }

# flavors by master suffix, highest threshold first
set flavors { R RVT L LVT SL SLVT }
set rank { R 0 L 1 SL 2 }
proc flavor { master } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix] } {
    return $suffix
  }
  return ""
}
proc twin { master suffix } {
  regsub {_(R|L|SL)$} $master _$suffix
}

set approved {}
set channel [open $::env(RECOVER_APPROVED) r]
foreach line [split [read $channel] \n] {
  if { [string trim $line] ne "" } {
    dict set approved [string trim $line] 1
  }
}
close $channel

# the database escapes the brackets of flattened names
proc db_net { net } {
  set name [get_full_name $net]
  set db_net [$::block findNet $name]
  if { $db_net eq "NULL" } {
    set db_net [$::block findNet [string map { [ \\[ ] \\] } $name]]
  }
  return $db_net
}

# clock trees: every cell that drives a clock net, gates included
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
  set db_net [db_net $net]
  if { $db_net eq "NULL" } {
    fail "clock net [get_full_name $net] is not in the database"
  }
  foreach iterm [$db_net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# logic cells: the candidates
set logic {}
set dont_touch 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] ne "CORE" || [flavor $master] eq "" } {
    continue
  }
  if { [dict exists $clock_cells [$inst getName]] } {
    continue
  }
  if { [$inst isDoNotTouch] } {
    incr dont_touch
    continue
  }
  lappend logic [$inst getName]
}

proc census { label } {
  set counts { R 0 L 0 SL 0 }
  set clock { R 0 L 0 SL 0 }
  foreach inst [$::block getInsts] {
    set suffix [flavor [[$inst getMaster] getName]]
    if { $suffix eq "" || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    if { [dict exists $::clock_cells [$inst getName]] } {
      dict incr clock $suffix
    } else {
      dict incr counts $suffix
    }
  }
  puts [format "recover: %s: logic RVT %d, LVT %d, SLVT %d; clock trees RVT %d, LVT %d, SLVT %d" $label \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [dict get $clock R] [dict get $clock L] [dict get $clock SL]]
}

set sta_cells {}
foreach cell [get_cells *] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
proc db_name { cell } {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" || $inst eq "" } {
    return ""
  }
  return [$inst getName]
}
proc cell_of { name } {
  return [dict get $::sta_cells $name]
}

# worst setup slack of the paths through a cell
proc cell_slack { name } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [cell_of $name]] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

proc worst { scene delay } {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    return [list NA none]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc timing_table { label } {
  foreach scene $::scenes {
    lassign [worst $scene max] setup setup_end
    lassign [worst $scene min] hold hold_end
    puts [format "recover: %s %-8s setup %8.2f ps at %s" $label $scene $setup $setup_end]
    puts [format "recover: %s %-8s hold  %8.2f ps at %s" $label $scene $hold $hold_end]
  }
}

# paths below a floor, one per endpoint
proc low_paths { scenes delay floor } {
  set found {}
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $floor \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [list $scene [get_property $path slack] [get_full_name [get_property $path endpoint]] $path]
    }
  }
  return $found
}

# setup paths under their margin, one per endpoint. Paths from the level's
# inputs and to its outputs keep a margin of their own, since the slice
# alone times them against its port budgets, which the top's real paths
# can exceed
proc low_setup {} {
  set found [low_paths $::setup_scenes max $::margin]
  if { $::port_margin > $::margin } {
    foreach scene $::setup_scenes {
      foreach side { -from -to } ports [list [all_inputs -no_clocks] [all_outputs]] {
        foreach path [find_timing_paths -scenes $scene $side $ports -path_delay max -slack_max $::port_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
          lappend found [list $scene [get_property $path slack] port$side:[get_full_name [get_property $path endpoint]] $path]
        }
      }
    }
  }
  return $found
}

# baseline: the release's figures, endpoints already under a floor, limits
census "as routed"
timing_table "as routed"
set hold_worst 1e30
foreach scene $scenes {
  set hold_worst [expr { min($hold_worst, [lindex [worst $scene min] 0]) }]
}
set hold_floor [expr { max($hold_worst, $hold_target) }]
puts [format "recover: margin %.1f ps setup, %.1f ps on paths from inputs or to outputs; hold floor %.2f ps (worst as routed %.2f ps)" \
  $margin $port_margin $hold_floor $hold_worst]
set base_setup {}
foreach low [low_setup] {
  lassign $low scene slack endpoint
  dict set base_setup $scene,$endpoint $slack
}
set base_hold {}
foreach low [low_paths $scenes min $hold_floor] {
  lassign $low scene slack endpoint
  dict set base_hold $scene,$endpoint $slack
}
set base_slew [sta::max_slew_violation_count]
set base_cap [sta::max_capacitance_violation_count]
puts "recover: [dict size $base_setup] endpoints below the margin and [dict size $base_hold] below the hold floor as routed;\
 $base_slew slew and $base_cap load violations; [llength $logic] logic cells, [dict size $clock_cells] clock tree cells, $dont_touch dont_touch"
report_power -scene func_ss > $results/recover_power_before_ss.rpt
report_power -scene func_ff > $results/recover_power_before_ff.rpt

set initial {}
foreach name $logic {
  dict set initial $name [[[$block findInst $name] getMaster] getName]
}

proc swap { name master } {
  replace_cell [cell_of $name] $master
}

# batch cells on a failing path: its own cells first, then cells that share
# a clock net with its launch or capture register. A slower data path only
# helps hold, so a hold path blames only its registers
proc path_culprits { kind path batch } {
  set culprits {}
  set registers [list [db_name [[get_property $path endpoint] instance]]]
  lappend registers [db_name [[get_property $path startpoint] instance]]
  if { $kind eq "setup" } {
    foreach point [get_property $path points] {
      set name [db_name [[get_property $point pin] instance]]
      if { [dict exists $batch $name] } {
        dict set culprits $name 1
      }
    }
  } else {
    foreach name $registers {
      if { [dict exists $batch $name] } {
        dict set culprits $name 1
      }
    }
  }
  if { [dict size $culprits] } {
    return [dict keys $culprits]
  }
  foreach register $registers {
    set inst [$::block findInst $register]
    if { $inst eq "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![dict exists $::clock_net_names [$net getName]] } {
        continue
      }
      foreach sibling [$net getITerms] {
        set name [[$sibling getInst] getName]
        if { [dict exists $batch $name] } {
          dict set culprits $name 1
        }
      }
    }
  }
  return [dict keys $culprits]
}
set clock_net_names {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_net_names [[db_net $net] getName] 1
}

# failing paths after a batch: {kind slack endpoint path drift}. A path
# under its floor fails when it lost slack against the release, or against
# the floor where it was above it. A loss of under half a picosecond on a
# path through no swapped cell is drift from lighter clock pins, which is
# taken while setup keeps the margin and hold the release's worst
set drift_limit 0.5
proc failures {} {
  set found {}
  foreach low [low_setup] {
    lassign $low scene slack endpoint path
    set floor [expr { [string match port-* $endpoint] ? $::port_margin : $::margin }]
    set reference [expr { [dict exists $::base_setup $scene,$endpoint] ? [dict get $::base_setup $scene,$endpoint] : $floor }]
    if { $slack >= $reference - 0.01 } {
      continue
    }
    set drift [expr { $slack >= $reference - $::drift_limit && $slack >= $::margin }]
    lappend found [list setup $slack $scene,$endpoint $path $drift]
  }
  foreach low [low_paths $::scenes min $::hold_floor] {
    lassign $low scene slack endpoint path
    set reference [expr { [dict exists $::base_hold $scene,$endpoint] ? [dict get $::base_hold $scene,$endpoint] : $::hold_floor }]
    if { $slack >= $reference - 0.01 } {
      continue
    }
    set drift [expr { $slack >= $reference - $::drift_limit && $slack >= $::hold_worst }]
    lappend found [list hold $slack $scene,$endpoint $path $drift]
  }
  if { [sta::max_slew_violation_count] > $::base_slew || [sta::max_capacitance_violation_count] > $::base_cap } {
    lappend found [list limits 0 - "" 0]
  }
  return $found
}

# a batch is swapped whole, then the cells on each failing path are put
# back until none fails; where a failure names no cell of the batch and is
# more than drift, the rest goes back and is tried one cell at a time
set undone {}
set drifts {}
proc settle { batch_name step } {
  upvar $batch_name batch
  for { set round 0 } { $round < 100 } { incr round } {
    set blamed {}
    set orphan 0
    foreach failure [failures] {
      lassign $failure kind slack endpoint path drift
      if { $kind eq "limits" } {
        set orphan 1
        continue
      }
      set culprits [path_culprits $kind $path $batch]
      if { ![llength $culprits] } {
        if { $drift } {
          dict set ::drifts $endpoint $slack
        } else {
          set orphan 1
        }
      }
      foreach name $culprits {
        if { ![dict exists $blamed $name] } {
          dict set blamed $name [list $kind $slack $endpoint]
        }
      }
    }
    if { ![dict size $blamed] } {
      return [expr { !$orphan }]
    }
    dict for { name why } $blamed {
      swap $name [dict get $batch $name]
      dict unset batch $name
      dict set ::undone $step,$name $why
    }
  }
  return 0
}

proc try_singly { names step target } {
  set kept 0
  foreach name $names {
    set inst [$::block findInst $name]
    set old [[$inst getMaster] getName]
    swap $name [twin $old $target]
    set batch [dict create $name $old]
    if { ![settle batch $step] || ![dict size $batch] } {
      if { [dict size $batch] } {
        swap $name $old
        dict set ::undone $step,$name [list unattributed 0 -]
      }
    } else {
      dict unset ::undone $step,$name
      incr kept
    }
  }
  return $kept
}

proc run_step { target } {
  set step to_$target
  set start [clock seconds]
  set candidates {}
  foreach name $::logic {
    set master [[[$::block findInst $name] getMaster] getName]
    set suffix [flavor $master]
    if { [dict get $::rank $suffix] <= [dict get $::rank $target] } {
      continue
    }
    if { ![dict exists $::approved [twin $master $target]] } {
      continue
    }
    lappend candidates [list [cell_slack $name] $name]
  }
  set queue [lmap candidate [lsort -real -decreasing -index 0 $candidates] { lindex $candidate 1 }]
  set swapped 0
  set skipped 0
  set batches 0
  set singles {}
  while { [llength $queue] } {
    set batch {}
    while { [llength $queue] && [dict size $batch] < $::batch_size } {
      set name [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if { [cell_slack $name] < $::margin } {
        incr skipped
        continue
      }
      set old [[[$::block findInst $name] getMaster] getName]
      dict set batch $name $old
      swap $name [twin $old $target]
    }
    if { ![dict size $batch] } {
      break
    }
    incr batches
    set batch_start [clock milliseconds]
    set tried [dict size $batch]
    if { ![settle batch $step] } {
      dict for { name old } $batch {
        swap $name $old
        lappend singles $name
      }
      set batch {}
    }
    incr swapped [dict size $batch]
    puts [format "recover: %s batch %d: %d tried, %d kept, %d left for single tries, %.1f s" $step $batches $tried \
      [dict size $batch] [llength $singles] [expr { ([clock milliseconds] - $batch_start) / 1000.0 }]]
  }
  # cells put back with others on a path are tried again alone, most slack first
  set retry {}
  dict for { key why } $::undone {
    lassign [split $key ,] undone_step name
    if { $undone_step eq $step && $name ni $singles } {
      set slack [cell_slack $name]
      if { $slack >= $::margin } {
        lappend retry [list $slack $name]
      }
    }
  }
  lappend singles {*}[lmap entry [lsort -real -decreasing -index 0 $retry] { lindex $entry 1 }]
  set single_kept [try_singly $singles $step $target]
  incr swapped $single_kept
  set undone 0
  dict for { key why } $::undone {
    if { [string match $step,* $key] } {
      incr undone
    }
  }
  puts [format "recover: step to %s: %d candidates, %d swapped in %d batches (%d of them singly), %d undone, %d below the margin untried, %d s" \
    [dict get $::flavors $target] [llength $candidates] $swapped $batches $single_kept $undone $skipped [expr { [clock seconds] - $start }]]
}

run_step R
census "after the step to RVT"
run_step L
census "after the step to LVT"

# every SLVT logic cell left is tried alone at LVT once more and kept there
# if it holds; for those that stay, the report gives the slack that LVT and
# RVT would leave on their paths
set remaining {}
foreach name $logic {
  if { [flavor [[[$block findInst $name] getMaster] getName]] eq "SL" } {
    lappend remaining $name
  }
}
set channel [open $results/recover_slvt.txt w]
puts $channel "instance\tmaster\tslack_slvt\tslack_lvt\tslack_rvt\tlvt_fails_on"
set late 0
foreach name $remaining {
  set master [[[$block findInst $name] getMaster] getName]
  set slack_here [cell_slack $name]
  set lvt [twin $master L]
  if { ![dict exists $approved $lvt] } {
    puts $channel [join [list $name $master [format %.2f $slack_here] - - "no approved twin"] \t]
    continue
  }
  swap $name $lvt
  set slack_lvt [cell_slack $name]
  set batch [dict create $name $master]
  if { [settle batch final] && [dict size $batch] } {
    incr late
    continue
  }
  if { [dict size $batch] } {
    swap $name $master
    set reason unattributed
  } else {
    set reason [lindex [dict get $undone final,$name] 0]
  }
  set slack_rvt -
  set rvt [twin $master R]
  if { [dict exists $approved $rvt] } {
    swap $name $rvt
    set slack_rvt [format %.2f [cell_slack $name]]
    swap $name $master
  }
  puts $channel [join [list $name $master [format %.2f $slack_here] [format %.2f $slack_lvt] $slack_rvt $reason] \t]
}
close $channel
puts "recover: [llength $remaining] SLVT logic cells left after both steps, $late of them held LVT alone; [expr { [llength $remaining] - $late }] stay SLVT (recover_slvt.txt)"
puts "recover: [dict size $drifts] endpoints took drift of up to $drift_limit ps on paths through no swapped cell"

# results
census "recovered"
timing_table "recovered"
puts "recover: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
report_power -scene func_ss > $results/recover_power_after_ss.rpt
report_power -scene func_ff > $results/recover_power_after_ff.rpt

set changed 0
set channel [open $results/recover_masters.txt w]
foreach name $logic {
  set master [[[$block findInst $name] getMaster] getName]
  if { $master ne [dict get $initial $name] } {
    puts $channel "$name\t[dict get $initial $name]\t$master"
    incr changed
  }
}
close $channel
set channel [open $results/recover_undone.txt w]
dict for { key why } $undone {
  puts $channel [join [concat [split $key ,] $why] \t]
}
close $channel
puts "recover: $changed cells changed their threshold"

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [llength [lsearch -all -inline -not [lmap mterm [$master getMTerms] { $mterm getSigType }] {[PG]*}]] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v
puts "recover: PASS"
