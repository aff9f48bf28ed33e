foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DATABASE)
read_sdc $::env(POWER_SDC)

# parasitics: extracted once routed, else estimated from the placement
if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ($::env(POWER_SPEF))"
} else {
  source $::env(POWER_SET_RC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# toggle count and duty of every bit under the scope, keyed by its dotted
# RTL name without escapes. The SAIF counts toggles from the start of the
# window, but its high and low times from time zero, so the duty is an
# estimate that takes the level at the window's start for the time before it.
proc read_activity { path scope } {
  set channel [open $path r]
  set stack {}
  set activity [dict create]
  set prefix_length [string length $scope]
  while { [gets $channel line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^\(INSTANCE\s+(\S+)} $line -> name] } {
      lappend stack [string map {\\ {}} $name]
    } elseif { [regexp {^\(NET} $line] } {
      lappend stack {}
    } elseif { [regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)} $line -> name low high toggles] } {
      set path [join [concat [lsearch -all -inline -not $stack {}] [list [string map {\\ {}} $name]]] .]
      if { [string equal -length $prefix_length $scope $path] } {
        dict set activity [string range $path [expr { $prefix_length + 1 }] end] \
          [list $toggles [expr { double($high) / max(1, $low + $high) }]]
      }
    } elseif { $line eq ")" } {
      set stack [lrange $stack 0 end-1]
    }
  }
  close $channel
  return $activity
}

set activity [read_activity $::env(POWER_SAIF) $::env(POWER_SCOPE)]
set window_ps [expr { ($::env(POWER_TO_NS) - $::env(POWER_FROM_NS)) * 1000.0 }]
set clock [get_clocks clk]
set period_ps [get_property $clock period]
set cycles [expr { $window_ps / $period_ps }]

proc annotate { pin key invert } {
  upvar activity activity cycles cycles window_ps window_ps
  if { ![dict exists $activity $key] } {
    return 0
  }
  lassign [dict get $activity $key] toggles duty
  if { $invert } {
    set duty [expr { 1.0 - $duty }]
  }
  set duty [expr { min(1.0, max(0.0, $duty)) }]
  set_power_activity -pins $pin -activity [expr { $toggles / $cycles }] -duty $duty -clock clk
  return 1
}

# ports of the level
set ports_total 0
set ports_matched 0
foreach port [get_ports *] {
  if { [get_property $port direction] ne "input" || [get_full_name $port] in {clk reg_clk} } {
    continue
  }
  incr ports_total
  set name [get_full_name $port]
  if { [dict exists $activity $name] } {
    lassign [dict get $activity $name] toggles duty
    set_power_activity -input_ports $port -activity [expr { $toggles / $cycles }] -duty $duty -clock clk
    incr ports_matched
  }
}

# register outputs by the RTL register each flop was named after (QN is the
# inverse), clock gate outputs and macro outputs by instance and pin
proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set gated_trees {}
set flops_total 0
set flops_matched 0
set gates_total 0
set gates_matched 0
set macro_pins_total 0
set macro_pins_matched 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^SDF[HL]x} $master] } {
    incr flops_total
    regsub {\$_[A-Z0-9_]+_$} $name {} register
    incr flops_matched [annotate [get_pins -of_objects [get_cells [$inst getName]] -filter "name == QN"] $register 1]
  } elseif { [regexp {^ICGx} $master] } {
    incr gates_total
    if { [annotate [get_pins -of_objects [get_cells [$inst getName]] -filter "name == GCLK"] $name.GCLK 0] } {
      incr gates_matched
      lappend gated_trees [[$inst findITerm GCLK] getNet] $name.GCLK
    }
  } elseif { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        incr macro_pins_total
        set pin_name [string map {\\ {}} [[$iterm getMTerm] getName]]
        incr macro_pins_matched [annotate [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $name.$pin_name 0]
      }
    }
  }
}

# the timer gives every clock tree pin the full clock activity, so the tree
# buffers below a gate are given its output's activity instead
set tree_buffers 0
foreach { net key } $gated_trees {
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind] } {
        continue
      }
      set output [output_iterm $inst]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set now_inverted [expr { $inverted ^ ($kind ne "BUF") }]
      annotate [get_pins "[$inst getName]/[[$output getMTerm] getName]"] $key $now_inverted
      incr tree_buffers
      lappend queue [list [$output getNet] $now_inverted]
    }
  }
}

if { [info exists ::env(POWER_FAULT)] && $::env(POWER_FAULT) ne "" } {
  puts "idle_power: applying $::env(POWER_FAULT)"
  source $::env(POWER_FAULT)
}

# ungated part of each clock tree, from the port through buffers and
# inverters to the first clock gate, register or macro clock pin. The port's
# own net is driven from outside the level and is reported apart, because its
# switching is not in the level's power.
set tree_lines {}
set tree_failures {}
set scene [sta::cmd_scene]
set tree_clocks [expr { [info exists ::env(POWER_TREE_CLOCKS)] ? $::env(POWER_TREE_CLOCKS) : "" }]
foreach clock_port $tree_clocks {
  set bterm [$block findBTerm $clock_port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    lappend tree_failures "no clock port $clock_port"
    continue
  }
  set port_net [get_nets [[$bterm getNet] getName]]
  set port_wire [$port_net wire_capacitance $scene max]
  set port_pins [sta::Net_pin_capacitance $port_net $scene max]
  set buffers 0
  set wire 0.0
  set pins 0.0
  set internal 0.0
  set switching 0.0
  set ends [dict create gates 0 registers 0 macros 0 other 0]
  set bare_nets {}
  set queue [list [$bterm getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
        set output [output_iterm $inst]
        if { $output eq "NULL" || [$output getNet] eq "NULL" } {
          continue
        }
        incr buffers
        lassign [sta::instance_power [get_cells [$inst getName]] $scene] cell_internal cell_switching
        set internal [expr { $internal + $cell_internal }]
        set switching [expr { $switching + $cell_switching }]
        set driven [get_nets [[$output getNet] getName]]
        set net_wire [$driven wire_capacitance $scene max]
        if { $net_wire <= 0.0 } {
          lappend bare_nets [[$output getNet] getName]
        }
        set wire [expr { $wire + $net_wire }]
        set pins [expr { $pins + [sta::Net_pin_capacitance $driven $scene max] }]
        lappend queue [$output getNet]
      } elseif { [regexp {^ICGx} [$master getName]] } {
        dict incr ends gates
      } elseif { [$master isBlock] } {
        dict incr ends macros
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        dict incr ends registers
      } else {
        dict incr ends other
      }
    }
  }
  if { [dict get $ends gates] == 0 } {
    lappend tree_failures "$clock_port reaches no clock gate"
  }
  if { $::env(POWER_SPEF) ne "" && [llength $bare_nets] > 0 } {
    lappend tree_failures "$clock_port: [llength $bare_nets] ungated nets without extracted wire, [lindex $bare_nets 0] first"
  }
  lappend tree_lines [format "ungated_tree %s buffers %d wire_ff %.3f pins_ff %.3f internal_uw %.3f switching_uw %.3f gates %d registers %d macros %d other %d port_wire_ff %.3f port_pins_ff %.3f" \
    $clock_port $buffers [expr { $wire * 1e15 }] [expr { $pins * 1e15 }] [expr { $internal * 1e6 }] [expr { $switching * 1e6 }] \
    [dict get $ends gates] [dict get $ends registers] [dict get $ends macros] [dict get $ends other] \
    [expr { $port_wire * 1e15 }] [expr { $port_pins * 1e15 }]]
}

# power at the sign-off corner; macros and pads are left out of the
# standard-cell figure
report_power -digits 6 > $::env(POWER_REPORT).power
set channel [open $::env(POWER_REPORT).power r]
while { [gets $channel line] >= 0 } {
  if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts] } {
    set power($group) $watts
  }
}
close $channel
set report [open $::env(POWER_REPORT) w]
puts $report "standard_cell_mw [format %.3f [expr { ($power(Total) - $power(Macro) - $power(Pad)) * 1000.0 }]]"
foreach group {Sequential Combinational Clock Macro} {
  puts $report "[string tolower $group]_mw [format %.3f [expr { $power($group) * 1000.0 }]]"
}
puts $report "window_ns [format %.1f [expr { $window_ps / 1000.0 }]]"
puts $report "cycles [format %.0f $cycles]"
puts $report "parasitics $parasitics"
puts $report "ports_matched $ports_matched of $ports_total"
puts $report "flops_matched $flops_matched of $flops_total"
puts $report "clock_gates_matched $gates_matched of $gates_total"
puts $report "gated_tree_buffers $tree_buffers"
puts $report "macro_outputs_matched $macro_pins_matched of $macro_pins_total"
foreach line $tree_lines {
  puts $report $line
}
foreach failure $tree_failures {
  puts $report "ungated_tree_fail $failure"
}
close $report

if { [info exists ::env(POWER_NETLIST)] && $::env(POWER_NETLIST) ne "" } {
  write_verilog $::env(POWER_NETLIST)
}
