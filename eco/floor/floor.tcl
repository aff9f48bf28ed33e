source $::env(SCRIPTS_DIR)/load.tcl
load_design floor_start.odb floor_start.sdc
set ::clock_tree_built 1
source $::env(FLOOR_MODES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc fail { message } {
  puts "floor: FAIL $message"
  exit 1
}

# one instance of the release netlist by its exact name
proc instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# registers that the cone reads, at their inverted outputs; the reset
# synchronizer's is the reset itself
set registers {
  reset {u_reset_sync.stage2$_DFF_P_}
}
for { set bit 0 } { $bit < 2 } { incr bit } {
  lappend registers "passed_n\[$bit\]" "u_arbiter.passed\[$bit\]\$_SDFF_PP0_"
}

# the pass-over count: the cone takes the next state that its D pins see
# now, and drives the D pins itself
set counters {}
for { set bit 0 } { $bit < 2 } { incr bit } {
  lappend counters $bit "u_arbiter.passed\[$bit\]\$_SDFF_PP0_"
}

# the router keeps the release's wires and routes again only what changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set port_nets {}
dict for { port name } $registers {
  set inst [instance $name]
  lappend anchors($port) $inst
  dict set port_nets $port [pin_net $inst QN]
}
dict for { bit name } $counters {
  set flop [instance $name]
  lappend anchors(passed_next\[$bit\]) $flop
  lappend anchors(passed_d\[$bit\]) $flop
  dict set port_nets "passed_next\[$bit\]" [pin_net $flop D]
  dict set port_nets "passed_d\[$bit\]" [odb::dbNet_create $block "floor_passed_d_$bit"]
}

# bc_valid as its port buffer hands it on, so that the port keeps one load
set port_net [[$block findBTerm bc_valid] getNet]
set sinks [$port_net getITerms]
if { [llength $sinks] != 1 } {
  fail "bc_valid has [llength $sinks] loads, not its port buffer alone"
}
set port_buffer [[lindex $sinks 0] getInst]
set buffered "NULL"
foreach iterm [$port_buffer getITerms] {
  if { [$iterm isOutputSignal] } {
    set buffered [$iterm getNet]
  }
}
if { $buffered eq "NULL" } {
  fail "the port buffer [$port_buffer getName] of bc_valid drives no net"
}
lappend anchors(bc_valid) $port_buffer
dict set port_nets bc_valid $buffered
# every net that the cone reads gains a pin; the new D nets are the cone's own
set old_nets [lsort -unique [dict values [dict filter $port_nets script { port net } {
  expr { ![string match passed_d* $port] }
}]]]

# timing of the cone's endpoints before the change
proc report_endpoints { file } {
  set pins {}
  dict for { bit name } $::counters {
    lappend pins [get_pins "[string map {[ \\[ ] \\]} $name]/D"]
  }
  set channel [open $file w]
  dict for { mode scenes } $::mode_scenes {
    set_mode $mode
    foreach scene $scenes {
      puts $channel "== $mode $scene"
      close $channel
      report_checks -path_delay max -scenes $scene -to $pins -format end -digits 1 >> $file
      report_checks -path_delay min -scenes $scene -to $pins -format end -digits 1 >> $file
      report_checks -path_delay max -scenes $scene -to $pins -digits 1 -fields {slew cap fanout} >> $file
      set channel [open $file a]
    }
  }
  set_mode [lindex [dict keys $::mode_scenes] 0]
  close $channel
}
# the cone loads the registers' outputs and the port buffer, so every path
# through them may slow; their worst setup slack is reported before and after
proc read_pins {} {
  set pins {}
  dict for { port name } $::registers {
    lappend pins [get_pins "[string map {[ \\[ ] \\]} $name]/QN"]
  }
  foreach iterm [$::port_buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend pins [get_pins "[string map {[ \\[ ] \\]} [$::port_buffer getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc read_slack {} {
  set worst 1e9
  dict for { mode scenes } $::mode_scenes {
    set_mode $mode
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay max -through [read_pins] -scenes $scene -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
    }
  }
  set_mode [lindex [dict keys $::mode_scenes] 0]
  return $worst
}

read_spef $::env(FLOOR_SPEF)
report_endpoints $reports/floor_before.rpt
set read_slack_extracted [read_slack]
estimate_parasitics -placement
set read_slack_before [read_slack]

# the cone's gates, named after the synthesized netlist with a prefix
set channel [open $::env(FLOOR_CONE) r]
set netlist [read $channel]
close $channel
set cone_insts {}
set cone_nets {}
foreach { match master name pins } [regexp -all -inline {\n\s*(\w+)\s+(\\?\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $netlist] {
  if { [lsearch {module input output wire} $master] >= 0 } {
    continue
  }
  set lib_master [[ord::get_db] findMaster $master]
  if { $lib_master eq "NULL" } {
    fail "no cell $master for $name"
  }
  set inst [odb::dbInst_create $block $lib_master "floor_g[string trim $name _\\]"]
  lappend cone_insts $inst
  foreach { pin_match pin net_name } [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net_name [string trim $net_name]
    if { [dict exists $port_nets $net_name] } {
      set net [dict get $port_nets $net_name]
      if { [info exists anchors($net_name)] } {
        foreach anchor $anchors($net_name) {
          lappend neighbours($inst) $anchor
        }
      }
    } elseif { [regexp {^_(\d+)_$} $net_name -> number] } {
      set net [$block findNet "floor_net$number"]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "floor_net$number"]
        lappend cone_nets $net
      }
      lappend net_cells($net) $inst
    } else {
      fail "$name/$pin is on $net_name, which is neither a port nor a gate's net"
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "floor: [llength $cone_insts] gates and [llength $cone_nets] nets of the cone added"

# the count's flops move over to the cone's outputs
dict for { bit name } $counters {
  set iterm [[instance $name] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $port_nets "passed_d\[$bit\]"]
}
global_connect

# places near the registers that each gate reads or drives, then averaged
# with its neighbours in the cone
foreach inst $cone_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [info exists net_cells($net)] } {
      foreach other $net_cells($net) {
        if { $other ne $inst } {
          lappend neighbours($inst) $other
        }
      }
    }
  }
}
set x_sum 0
set y_sum 0
set count 0
foreach inst $cone_insts {
  foreach other $neighbours($inst) {
    if { [lsearch -exact $cone_insts $other] < 0 } {
      lassign [$other getLocation] x y
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
      incr count
    }
  }
}
foreach inst $cone_insts {
  set place($inst) [list [expr { $x_sum / $count }] [expr { $y_sum / $count }]]
}
for { set pass 0 } { $pass < 30 } { incr pass } {
  foreach inst $cone_insts {
    set x_sum 0
    set y_sum 0
    foreach other $neighbours($inst) {
      if { [info exists place($other)] } {
        lassign $place($other) x y
      } else {
        lassign [$other getLocation] x y
      }
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
    }
    set count [llength $neighbours($inst)]
    set place($inst) [list [expr { $x_sum / $count }] [expr { $y_sum / $count }]]
  }
}
foreach inst $cone_insts {
  $inst setLocation {*}$place($inst)
  $inst setPlacementStatus PLACED
}

# fillers out, every release cell locked where it stands, and only the new
# cells legalized
set fillers {}
set release_insts {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $cone_insts $inst] >= 0 } {
    continue
  }
  if { [[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]] } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  lappend release_insts [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
}
puts "floor: [llength $fillers] fillers lifted, [llength $release_insts] release cells locked"
foreach item $fillers {
  odb::dbInst_destroy [$block findInst [lindex $item 0]]
}
foreach item $release_insts {
  [lindex $item 0] setPlacementStatus LOCKED
}
proc legalize {} {
  detailed_placement
  foreach item $::release_insts {
    lassign $item inst status x y
    if { [$inst getLocation] ne [list $x $y] } {
      fail "release cell [$inst getName] moved from $x $y to [$inst getLocation]"
    }
  }
}
legalize

# repair in the cone only: every release cell and net is left untouched
estimate_parasitics -placement
foreach item $release_insts {
  [lindex $item 0] setDoNotTouch 1
}
foreach net [$block getNets] {
  if { [string match floor_* [$net getName]] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  $net setDoNotTouch 1
}
report_endpoints $reports/floor_placed.rpt

# the repair sizes every cell that it may touch for area as well, so it runs
# only where the cone itself misses its margin
proc cone_slack { delay } {
  set pins [get_pins -of_objects [get_cells floor_*] -filter "direction == output"]
  set worst 1e9
  dict for { mode scenes } $::mode_scenes {
    set_mode $mode
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay $delay -through $pins -scenes $scene -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
    }
  }
  set_mode [lindex [dict keys $::mode_scenes] 0]
  return $worst
}
repair_design
set setup_slack [cone_slack max]
set hold_slack [cone_slack min]
puts "floor: placed cone, worst setup slack [format %.1f $setup_slack] ps, worst hold slack [format %.1f $hold_slack] ps"
if { $setup_slack < $::env(FLOOR_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(FLOOR_SETUP_MARGIN) -few_cells
}
if { $hold_slack < $::env(FLOOR_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(FLOOR_HOLD_MARGIN)
}
legalize
foreach item $release_insts {
  [lindex $item 0] setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_endpoints $reports/floor_repaired.rpt
puts "floor: paths through the registers and the port buffer that the cone reads, worst setup slack\
  [format %.1f $read_slack_extracted] ps before on the extraction,\
  [format %.1f $read_slack_before] ps before and [format %.1f [read_slack]] ps placed on estimates"

set added {}
set starting [dict create]
foreach item $release_insts {
  dict set starting [[lindex $item 0] getName] 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $starting [$inst getName]] } {
    lappend added $inst
  }
}
puts "floor: [llength $added] cells added in all, [llength $cone_insts] of them from the cone"

# wires of every net that gained or lost a pin are routed again
set touched $old_nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/floor_congestion.rpt
detailed_route -output_drc $reports/floor_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "floor: [llength $touched] nets routed again"

# fillers back where no new cell stands, then the gaps filled
foreach item $release_insts {
  lassign $item inst status
  $inst setPlacementStatus $status
}
set taken [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
foreach item $fillers {
  lassign $item name master x y orient
  set lib_master [[ord::get_db] findMaster $master]
  set right [expr { $x + [$lib_master getWidth] }]
  set overlap 0
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x < [lindex $span 1] && [lindex $span 0] < $right } {
        set overlap 1
        break
      }
    }
  }
  if { $overlap } {
    continue
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "floor: [llength $fillers] fillers lifted, $kept put back, [expr { [llength $fillers] - $kept }] left out under new cells"

write_db $::env(RESULTS_DIR)/5_route.odb
