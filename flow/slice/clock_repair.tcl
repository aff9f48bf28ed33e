set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of a buffer tree below a root net, through the cells whose masters
# match the pattern; on the clock, buffers alone, so that it ends at the gates
proc buffer_tree { root { pattern {^BUFx} } } {
  set nets [list $root]
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp $pattern [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# port budgets count from the mean arrival at the registers, which exists
# only now that the tree is built
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# srams back onto the ungated part of the register tree, each through a
# buffer of its own beside its clock pin, tapped where the clock arrives about
# 60 ps ahead of the registers at SS: every sram input needs 50 ps of hold,
# the write paths are short, and the read paths gain what they lose. The
# nearest taps lie 60 um or more away, and the wire to the buffer counts in
# its delay
set sram_lead 60
set sram_buffer BUFx8_ASAP7_75t_L
set sram_buffer_delay 40
set target [expr { [mean_clock_arrival clk slow] - $sram_lead - $sram_buffer_delay }]
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_score 0
  foreach net [buffer_tree [$block findNet $root_name]] {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr { double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu }]
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set score [expr { abs($arrival - $target) + 0.2 * $distance }]
    if { $best == "NULL" || $score < $best_score } {
      set best $net
      set best_score $score
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 942 "no clock net of $root_name for $name"
  }
  $iterm connect $best
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr { double($pin_x) / $dbu - 2.0 }] [expr { double($pin_y) / $dbu }]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "clock tree: %s tapped on %s at %.1f ps, %.1f um away" $name [$best getName] $best_arrival $best_distance]
}

estimate_parasitics -placement

# hold is repaired here only where it misses by more than 5 ps: the clock
# wires are priced better once globally routed, and the rest is repaired there
repair_timing_helper -hold_margin -5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# insertion delay and skew at each corner, and the srams against the registers
foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/4_clock_$corner.rpt
  report_clock_latency -scenes $corner -digits 1 > $report
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
  foreach entry $::sram_clock_pins {
    report_arrival -scene $corner -digits 1 [get_pins [lindex $entry 0]/clk] >> $report
  }
  puts "clock tree $corner: mean register arrival [format %.1f [mean_clock_arrival clk $corner]] ps,\
    worst setup slack [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}
dict for { mode scenes } $::mode_scenes {
  foreach scene $scenes {
    if { $scene ni $::env(CORNERS) } {
      puts "clock tree $scene: worst setup slack [format %.1f [sta::worst_slack -max -corner $scene]] ps,\
        worst hold slack [format %.1f [sta::worst_slack -min -corner $scene]] ps"
    }
  }
}

# share of the clock tree that runs ahead of the gates, and the scan enable tree
set tree_buffers 0
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf} [$inst getName]] } {
    incr tree_buffers
  }
}
puts "clock tree: [llength [buffer_tree [$block findNet clk]]] nets ahead of the gates, $tree_buffers buffers in all"
set scan_tree [buffer_tree [[$block findBTerm scan_en] getNet] {^(BUFx|INVx)}]
set scan_loads 0
foreach net $scan_tree {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SE" } {
      incr scan_loads
    }
  }
}
puts "scan_en tree: [expr { [llength $scan_tree] - 1 }] buffers and inverters, $scan_loads scan enable pins"
