set output $::env(HOLD_OUTPUT)
file mkdir $output

proc fail { message } {
  puts "hold_table: FAIL $message"
  exit 1
}

# approved cell list: area and role of every kit cell
set channel [open $::env(HOLD_CELLS) r]
gets $channel
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] cell vt area role clock_pin inputs outputs status
  set cells($cell) [list $vt $area $role $inputs $outputs $status]
}
close $channel

proc mean { values } {
  if { ![llength $values] } {
    return ""
  }
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

proc ps { value { digits 1 } } {
  if { $value in {"" -} } {
    return -
  }
  format %.${digits}f $value
}

proc row { widths values } {
  join [lmap width $widths value $values { format "%${width}s" $value }] "  "
}

proc dict_value { name key { default 0 } } {
  upvar $name values
  expr { [dict exists $values $key] ? [dict get $values $key] : $default }
}

proc dict_add { name key value } {
  upvar $name values
  dict set values $key [expr { [dict_value values $key 0.0] + $value }]
}

# approved buffers and inverters, alone and in a chain of their own
if { $::env(HOLD_STEP) eq "cells" } {
  set candidates {}
  foreach cell [lsort [array names cells]] {
    lassign $cells($cell) vt area role inputs outputs status
    if { $status eq "approved" && $role in {buffer inverter} } {
      lappend candidates $cell
    }
  }

  # per cell: one stage from 20 ps into 2 fF, and a chain of six in which
  # the fourth stage (the third and fourth for inverters) is measured with
  # the slew and load that its neighbours give
  set stages 6
  set netlist $output/cells.v
  set channel [open $netlist w]
  set ports {}
  set body {}
  foreach cell $candidates {
    lassign $cells($cell) vt area role inputs outputs
    set pairs [expr { $role eq "inverter" ? 2 : 1 }]
    lappend ports single_in_$cell single_out_$cell chain_in_$cell chain_out_$cell
    append body "  wire \[$pairs:0\] single_$cell;\n"
    append body "  assign single_${cell}\[0\] = single_in_$cell;\n"
    for { set stage 1 } { $stage <= $pairs } { incr stage } {
      append body "  $cell single_${cell}_$stage (.$inputs\(single_${cell}\[[expr { $stage - 1 }]\]), .$outputs\(single_${cell}\[$stage\]));\n"
    }
    append body "  assign single_out_$cell = single_${cell}\[$pairs\];\n"
    append body "  wire \[$stages:0\] chain_$cell;\n"
    append body "  assign chain_${cell}\[0\] = chain_in_$cell;\n"
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      append body "  $cell chain_${cell}_$stage (.$inputs\(chain_${cell}\[[expr { $stage - 1 }]\]), .$outputs\(chain_${cell}\[$stage\]));\n"
    }
    append body "  assign chain_out_$cell = chain_${cell}\[$stages\];\n"
  }
  puts $channel "module hold_cells ([join $ports {, }]);"
  foreach cell $candidates {
    puts $channel "  input single_in_$cell, chain_in_$cell;"
    puts $channel "  output single_out_$cell, chain_out_$cell;"
  }
  puts -nonewline $channel $body
  puts $channel "endmodule"
  close $channel

  foreach library $::env(HOLD_LIBS) {
    read_liberty $library
  }
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design hold_cells
  create_clock -name reference -period 1000
  set_input_delay 0 -clock reference [all_inputs]
  set_input_transition 20 [all_inputs]
  set_load 2 [all_outputs]

  # arrivals are read only from a timed graph
  report_worst_slack -min

  # the faster edge sets the hold delay of a stage
  set results {}
  foreach cell $candidates {
    lassign $cells($cell) vt area role inputs outputs
    set pairs [expr { $role eq "inverter" ? 2 : 1 }]
    set single {}
    foreach edge {rise fall} {
      set in [get_property [get_pins single_${cell}_1/$inputs] arrival_min_$edge]
      lappend single [expr { [get_property [get_pins single_${cell}_$pairs/$outputs] arrival_min_$edge] - $in }]
    }
    set chain {}
    foreach edge {rise fall} {
      lappend chain [expr { [get_property [get_pins chain_${cell}_4/$outputs] arrival_min_$edge] \
        - [get_property [get_pins chain_${cell}_[expr { 4 - $pairs }]/$outputs] arrival_min_$edge] }]
    }
    set load [get_property [get_lib_pins */$cell/$inputs] capacitance]
    set name [expr { $pairs == 2 ? "$cell pair" : $cell }]
    set footprint [expr { $area * $pairs }]
    lappend results [list $name $vt $footprint [tcl::mathfunc::min {*}$single] [tcl::mathfunc::min {*}$chain] $load]
  }

  # ranked by delay per area in the chain
  set ranked [lsort -real -decreasing -index 7 [lmap result $results {
    lassign $result name vt footprint single chain load
    list {*}$result [expr { $single / $footprint }] [expr { $chain / $footprint }]
  }]]

  set widths {-30 6 9 12 12 10 14 14}
  set lines {}
  lappend lines "Approved buffers and inverters at $::env(HOLD_CORNER), Liberty delays without derate"
  lappend lines "single: 20 ps input slew, 2 fF load; chain: slew and load of its own chain (load = one input)"
  lappend lines ""
  lappend lines [row $widths {cell vt area_um2 single_ps chain_ps load_fF single_ps/um2 chain_ps/um2}]
  foreach result $ranked {
    lassign $result name vt footprint single chain load single_rate chain_rate
    lappend lines [row $widths [list $name $vt [format %.5f $footprint] [ps $single 2] [ps $chain 2] \
      [format %.3f $load] [ps $single_rate] [ps $chain_rate]]]
    set rate($name) $chain_rate
    set delay($name) $chain
  }

  # the repair's own cells against the best, for the same hold delay
  set repair $output/hold_cells.tsv
  if { ![file exists $repair] } {
    fail "no $repair: run the table step first"
  }
  set channel [open $repair r]
  gets $channel
  set supplied 0.0
  set used_area 0.0
  lappend lines ""
  lappend lines "Hold buffers of the routed top (in_place_ps: their mean delay in the layout, early derate included)"
  lappend lines [row {-30 8 10 14 14} {cell count area_um2 chain_ps/um2 in_place_ps}]
  while { [gets $channel line] >= 0 } {
    lassign [split $line \t] cell count area in_place
    if { $cell eq "standard_cells" } {
      set cell_area $area
      continue
    }
    if { ![info exists delay($cell)] } {
      fail "hold buffer $cell is not an approved buffer"
    }
    set supplied [expr { $supplied + $count * $delay($cell) }]
    set used_area [expr { $used_area + $area }]
    lappend lines [row {-30 8 10 14 14} [list $cell $count [format %.2f $area] [ps $rate($cell)] [ps $in_place]]]
  }
  close $channel
  set best [lindex $ranked 0 0]
  set best_area [expr { $supplied / $rate($best) }]
  set other_area [expr { $cell_area - $used_area }]
  lappend lines ""
  lappend lines [format "hold delay in the chain figures: %.0f ps in %.2f um2 (%.2f%% of %.2f um2 of standard cells)" \
    $supplied $used_area [expr { 100.0 * $used_area / $cell_area }] $cell_area]
  lappend lines [format "the same delay from %s: %.2f um2, %.2f um2 less; hold share %.2f%%" \
    $best $best_area [expr { $used_area - $best_area }] [expr { 100.0 * $best_area / ($other_area + $best_area) }]]

  set channel [open $output/cells.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit
}

# the routed top as sign-off reads it: one corner, its extracted
# parasitics, clocks propagated, on-chip variation
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_DATABASE)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# port inputs launch at their clock's mean arrival, the number that the
# constraints take at this corner
foreach clock [all_clocks] {
  set clock_mean([get_name $clock]) [mean_clock_arrival [get_name $clock]]
}

# interface of an endpoint: a slice pin, a top port or a register pin
proc interface { endpoint } {
  if { [regexp {^(u_slice([0-9]))/([a-z_]+)} $endpoint -> slice index pin] } {
    if { [string match pg_* $pin] } {
      return "pg$index into $slice"
    } elseif { $pin eq "scan_in" } {
      return "scan ports into slices"
    }
    return "spine into slices"
  }
  if { [string first / $endpoint] < 0 } {
    if { [regexp {^pg[0-9]_} $endpoint] } {
      return "slices to pg outputs"
    }
    return "other outputs"
  }
  regexp {^(.*)/([^/]+)$} $endpoint -> instance pin
  if { $pin eq "SI" } {
    return "scan chains"
  } elseif { [string match u_intake.* $instance] } {
    return "intake"
  } elseif { [string match u_gather.head_* $instance] } {
    return "gather head"
  }
  return "top registers"
}
set order {intake "gather head"}
for { set index 0 } { $index < 8 } { incr index } {
  lappend order "pg$index into u_slice$index"
}
lappend order "slices to pg outputs" "scan chains" "scan ports into slices" "top registers" "spine into slices" "other outputs"

# what each instance is: a slice, a register or logic to pass through
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    set kind([$inst getName]) slice
  } elseif { [info exists cells($master)] } {
    set role [lindex $cells($master) 2]
    set kind([$inst getName]) [expr { $role in {flop latch clock_gate} ? "register" : "logic" }]
    set cell_area [expr { $cell_area + [lindex $cells($master) 1] }]
  }
}

proc plain { name } {
  regsub -all {\\(.)} $name {\1}
}

# endpoints in the fanout cone of a net, through any logic, up to register
# and slice pins and top outputs
proc endpoints_of { net } {
  global kind cone
  set key [$net getName]
  if { [info exists cone($key)] } {
    return $cone($key)
  }
  set cone($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      dict set found [plain [$bterm getName]] 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if { ![info exists kind($name)] } {
      continue
    }
    if { $kind($name) in {slice register} } {
      dict set found [plain $name]/[[$iterm getMTerm] getName] 1
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        foreach endpoint [endpoints_of [$out getNet]] {
          dict set found $endpoint 1
        }
      }
    }
  }
  set cone($key) [dict keys $found]
}

# hold buffers, each with the endpoints that it serves
set holds {}
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set served {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set served [endpoints_of [$iterm getNet]]
    }
  }
  lappend holds [list [plain [$inst getName]] $master [lindex $cells($master) 1] $served]
}
if { ![llength $holds] } {
  fail "no hold buffer (hold*) in the layout"
}

# in-place delay of each hold buffer on its fastest edge, derated
set in_place {}
foreach hold $holds {
  lassign $hold name master area
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr { [get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge] }]
  }
  dict lappend in_place $master [tcl::mathfunc::min {*}$delays]
}

# hold slack of every endpoint, then again with the hold buffers' own delay
# set to zero; their wires and loads stay
proc hold_ends {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000] {
    set start [get_property $path_end startpoint]
    set clock [get_property $path_end startpoint_clock]
    set clock [expr { $clock in {"" NULL} ? "" : [get_name $clock] }]
    dict set ends [get_full_name [$path_end pin]] [list [sta::time_sta_ui [$path_end slack]] \
      [sta::time_sta_ui [$path_end margin]] [sta::time_sta_ui [$path_end data_required_time]] $start $clock]
  }
  return $ends
}
set with [hold_ends]
foreach hold $holds {
  set name [lindex $hold 0]
  set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
}
set without [hold_ends]

# clock pins, their arrivals and their path from the clock port
foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name [$pin instance]]) $pin
}
proc arrivals { pin } {
  global arrival
  set name [get_full_name $pin]
  if { ![info exists arrival($name)] } {
    set arrival($name) [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return $arrival($name)
}
proc tree { pin } {
  global tree_path
  set name [get_full_name $pin]
  if { ![info exists tree_path($name)] } {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    set tree_path($name) [lreverse [$path pins]]
  }
  return $tree_path($name)
}

# per endpoint: capturing clock pin, the launching one or for a port its
# clock's mean arrival, and the parts of the hold requirement
set slacks {}
set parts {}
set uncertainty_range {}
set endpoint_file [open $output/endpoints.tsv w]
puts $endpoint_file [join {endpoint interface launch slack_ps slack_without_ps capture source common capture_early capture_late \
  source_early source_late common_early common_late skew derate_unshared derate_shared crpr uncertainty hold requirement} \t]
dict for {endpoint values} $with {
  lassign $values slack margin required start start_clock
  set slack_without [lindex [dict get $without $endpoint] 0]
  set name [interface $endpoint]
  dict lappend slacks $name [list $slack $slack_without]
  set capture ""
  if { [regexp {^(u_slice[0-9])/} $endpoint -> slice] } {
    set capture [get_pins $slice/clk]
  } elseif { [regexp {^(.*)/[^/]+$} $endpoint -> instance] && [info exists register_clock($instance)] } {
    set capture $register_clock($instance)
  }
  if { $capture eq "" } {
    continue
  }
  if { [$start is_top_level_port] } {
    set launched_by port
  } elseif { [regexp {^(u_slice[0-9])/} [get_full_name $start] -> slice] } {
    set source [get_pins $slice/clk]
    set launched_by slice
  } elseif { [info exists register_clock([get_full_name [$start instance]])] } {
    set source $register_clock([get_full_name [$start instance]])
    set launched_by register
  } else {
    continue
  }
  lassign [arrivals $capture] capture_early capture_late

  # a port launches at a number, which has no derate and shares no tree with
  # the capture, so the capture's late derate is all counted against it. A
  # register or a slice shares part of the tree, and the timer credits that
  # part back
  if { $launched_by eq "port" } {
    set source_name "mean arrival of $start_clock"
    set source_early $clock_mean($start_clock)
    set source_late $source_early
    lassign {- - - 0.0} common common_early common_late shared
  } else {
    set source_name [get_full_name $source]
    lassign [arrivals $source] source_early source_late
    set common ""
    foreach one [tree $source] other [tree $capture] {
      if { $one ne $other } {
        break
      }
      set common $one
    }
    lassign [arrivals $common] common_early common_late
    set common [get_full_name $common]
    set shared [expr { $common_late - $common_early }]
  }
  set skew [expr { ($capture_early + $capture_late - $source_early - $source_late) / 2.0 }]
  set derate [expr { ($capture_late - $capture_early + $source_late - $source_early) / 2.0 }]
  set uncertainty [expr { $required - $capture_late - $margin + $shared }]
  set requirement [expr { $required - $source_early }]
  lappend uncertainty_range $uncertainty
  set common_part [expr { $launched_by eq "port" ? "-" : $shared }]
  set group [expr { $launched_by eq "port" ? [list $name port $start_clock] : [list $name $launched_by] }]
  dict lappend parts $group [list [get_full_name $capture] $source_name $common $capture_early $capture_late \
    $source_early $source_late $common_early $common_late $skew [expr { $derate - $shared }] $common_part $common_part $uncertainty \
    $margin $requirement [expr { $requirement + $slack_without }]]
  puts $endpoint_file [join [list $endpoint $name $launched_by [ps $slack 2] [ps $slack_without 2] [get_full_name $capture] \
    $source_name $common {*}[lmap value [list $capture_early $capture_late $source_early $source_late \
    $common_early $common_late $skew [expr { $derate - $shared }] $common_part $common_part $uncertainty $margin $requirement] { ps $value 2 }]] \t]
}
close $endpoint_file

# hold buffers by the interfaces of the endpoints they serve
proc by_order { one other } {
  global order
  expr { [lsearch $order $one] - [lsearch $order $other] }
}
set buffer_count {}
set buffer_area {}
set unneeded {}
set unneeded_area {}
set buffer_file [open $output/buffers.tsv w]
puts $buffer_file [join {buffer cell area_um2 interface endpoints} \t]
foreach hold $holds {
  lassign $hold name master area served
  set names [lsort -unique [lmap endpoint $served { interface $endpoint }]]
  set names [lsort -command by_order $names]
  set name_of_row [join $names " + "]
  if { $name_of_row eq "" } {
    set name_of_row "no endpoint"
  }
  if { $name_of_row ni $order } {
    lappend order $name_of_row
  }
  dict incr buffer_count $name_of_row
  dict_add buffer_area $name_of_row $area
  set needed 0
  foreach endpoint $served {
    if { [dict exists $without $endpoint] && [lindex [dict get $without $endpoint] 0] < $::env(HOLD_MARGIN) } {
      set needed 1
    }
  }
  if { !$needed } {
    dict incr unneeded $name_of_row
    dict_add unneeded_area $name_of_row $area
  }
  puts $buffer_file [join [list $name $master $area $name_of_row [join $served " "]] \t]
}
close $buffer_file

# the repair's cells, for the ranking step
set channel [open $output/hold_cells.tsv w]
puts $channel [join {cell count area_um2 in_place_ps} \t]
puts $channel [join [list standard_cells 0 $cell_area 0] \t]
dict for {master delays} $in_place {
  puts $channel [join [list $master [llength $delays] [expr { [llength $delays] * [lindex $cells($master) 1] }] [ps [mean $delays] 2]] \t]
}
close $channel

# tables
set corner $::env(HOLD_CORNER)
set lines {}
set total_area 0.0
foreach hold $holds {
  set total_area [expr { $total_area + [lindex $hold 2] }]
}
lappend lines "Hold buffering of rse_top by interface at $corner ([file tail $::env(HOLD_DATABASE)], [file tail $::env(HOLD_SPEF)])"
foreach clock [lsort [array names clock_mean]] {
  lappend lines "mean arrival of $clock: [ps $clock_mean($clock)] ps"
}
lappend lines [format "hold buffers: %d, %.2f um2, %.2f%% of %.2f um2 of standard cells" [llength $holds] $total_area \
  [expr { 100.0 * $total_area / $cell_area }] $cell_area]
lappend lines [format "uncertainty read back from the required times: %.2f to %.2f ps" \
  [tcl::mathfunc::min {*}$uncertainty_range] [tcl::mathfunc::max {*}$uncertainty_range]]
lappend lines ""

set widths {-40 9 8 9 7 8 9 8 8 10 12 9 11}
lappend lines [row $widths {interface endpoints buffers area_um2 share_% unneeded unneeded_um2 worst_ps mean_ps without_ps fail_without needed_ns supplied_ns}]
lassign {0 0 0.0 0 0.0 {} 0 0.0 0.0} all_endpoints all_count all_area all_spare all_spare_area all_worst all_failing all_needed all_supplied
foreach name $order {
  set count [dict_value buffer_count $name]
  set area [dict_value buffer_area $name 0.0]
  set spare [dict_value unneeded $name]
  set spare_area [dict_value unneeded_area $name 0.0]
  lassign {- - - - - - -} endpoints worst average worst_without failing needed supplied
  if { [dict exists $slacks $name] } {
    set pairs [dict get $slacks $name]
    set endpoints [llength $pairs]
    set worst [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set average [mean [lmap pair $pairs { lindex $pair 0 }]]
    set worst_without [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 1 }]]
    set failing [llength [lsearch -all [lmap pair $pairs { expr { [lindex $pair 1] < 0 } }] 1]]
    set needed [tcl::mathop::+ 0.0 {*}[lmap pair $pairs { expr { max(0.0, -[lindex $pair 1]) } }]]
    set supplied [tcl::mathop::+ 0.0 {*}[lmap pair $pairs { expr { [lindex $pair 0] - [lindex $pair 1] } }]]
  }
  if { !$count && $endpoints eq "-" } {
    continue
  }
  lappend lines [row $widths [list $name $endpoints $count [format %.2f $area] [format %.2f [expr { 100.0 * $area / $cell_area }]] \
    $spare [format %.2f $spare_area] [ps $worst] [ps $average] [ps $worst_without] $failing \
    [ps [expr { $needed eq "-" ? "-" : $needed / 1000.0 }] 2] [ps [expr { $supplied eq "-" ? "-" : $supplied / 1000.0 }] 2]]]
  incr all_count $count
  incr all_spare $spare
  set all_area [expr { $all_area + $area }]
  set all_spare_area [expr { $all_spare_area + $spare_area }]
  if { $endpoints ne "-" } {
    incr all_endpoints $endpoints
    incr all_failing $failing
    lappend all_worst $worst
    set all_needed [expr { $all_needed + $needed }]
    set all_supplied [expr { $all_supplied + $supplied }]
  }
}
lappend lines [row $widths [list total $all_endpoints $all_count [format %.2f $all_area] [format %.2f [expr { 100.0 * $all_area / $cell_area }]] \
  $all_spare [format %.2f $all_spare_area] [ps [tcl::mathfunc::min {*}$all_worst]] - - $all_failing \
  [ps [expr { $all_needed / 1000.0 }] 2] [ps [expr { $all_supplied / 1000.0 }] 2]]]
lappend lines ""
lappend lines "unneeded: hold buffers whose every endpoint keeps $::env(HOLD_MARGIN) ps of hold slack without any hold buffer"
lappend lines "worst_ps, mean_ps: hold slack with the buffers; without_ps: worst slack with their delay set to zero"
lappend lines "fail_without: endpoints below zero without them; needed_ns: the sum of those shortfalls;"
lappend lines "supplied_ns: the delay that the buffers add, summed over the endpoints"
lappend lines ""

set widths {-24 -8 9 13 13 -26 -28 13 7 9 7 7 7 7 12 12}
lappend lines "Hold requirement by interface and launch at $corner, means over the endpoints (ps)"
lappend lines [row $widths {interface launch endpoints capture_e/l source_e/l source common_node common_e/l skew unshared shared crpr uncert hold requirement path_without}]
set launches [concat [lmap clock [lsort [array names clock_mean]] { list port $clock }] register slice]
foreach name $order {
  foreach launch $launches {
    if { ![dict exists $parts [list $name {*}$launch]] } {
      continue
    }
    set rows [dict get $parts [list $name {*}$launch]]
    foreach column {capture source common capture_early capture_late source_early source_late common_early common_late skew unshared shared crpr \
      uncertainty hold requirement path} index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {
      set values [lmap item $rows { lindex $item $index }]
      if { $index <= 2 } {
        set counted {}
        foreach value $values {
          dict incr counted $value
        }
        set value [lindex [lsort -integer -decreasing -stride 2 -index 1 $counted] 0]
        set share [expr { 100 * [dict get $counted $value] / [llength $values] }]
        set $column [expr { [dict size $counted] == 1 ? $value : "$value ($share%)" }]
        set ${column}_count [dict size $counted]
      } else {
        set $column [mean [lsearch -all -inline -not -exact $values -]]
      }
    }
    set requirement_max [tcl::mathfunc::max {*}[lmap item $rows { lindex $item 15 }]]
    set source_text [expr { $source_count > 1 ? "$source_count launch pins" : $source }]
    lappend lines [row $widths [list $name [lindex $launch 0] [llength $rows] "[ps $capture_early]/[ps $capture_late]" \
      "[ps $source_early]/[ps $source_late]" $source_text $common "[ps $common_early]/[ps $common_late]" [ps $skew] \
      [ps $unshared] [ps $shared] [ps $crpr] [ps $uncertainty] [ps $hold] "[ps $requirement]/[ps $requirement_max]" [ps $path]]]
  }
}
lappend lines ""
lappend lines "capture, source: early/late clock arrival of the capturing pin and of the launching register or slice;"
lappend lines "a port input launches at the mean arrival of its clock plus 0 ps, a number without derate"
lappend lines "common_node: last tree pin that both clock paths share (the most frequent), with its arrivals; none for a port"
lappend lines "skew: nominal capture minus nominal source; unshared, shared: the derates on the parts of the two clock"
lappend lines "paths that they do not share and that they share; crpr: what the timer credits back of the shared part."
lappend lines "For a port, unshared is the capture's late derate, none of which is credited back against the number"
lappend lines "hold: the library hold time, for a slice its timing model's (its own clock latency included)"
lappend lines "requirement = skew + unshared + shared - crpr + uncert + hold (mean/max), the data path delay needed"
lappend lines "path_without: the data path's own minimum delay without the hold buffers, from the port for an input"

set channel [open $output/hold_table.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
