set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}
proc pass { message } {
  puts "check_floorplan: ok   $message"
}

foreach name {CHECK_DESIGN CHECK_TARGETS CHECK_CONFIG} {
  if { ![info exists ::env($name)] } {
    puts "check_floorplan: FAIL $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if { ![file readable $path] } {
      puts "check_floorplan: FAIL $name: $path is not readable"
      exit 1
    }
  }
}
source $::env(CHECK_TARGETS)
if { [file extension $::env(CHECK_DESIGN)] == ".def" } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc microns { box } {
  global dbu
  return [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
               [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}
proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6 }]
}

# macros: each found by its wrapper (NAME.u_macro) or, for a hardened block,
# by its own instance name, in its orientation
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach {wrapper orientation} $target(macros) {
  set found {}
  foreach inst $macros {
    if { [regexp "(^|\[./\])${wrapper}(\[./\]u_macro)?\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "macro $wrapper: [llength $found] instances"
  } elseif { [[lindex $found 0] getOrient] != $orientation } {
    fail "macro $wrapper: [[lindex $found 0] getOrient], expected $orientation"
  } elseif { ![[lindex $found 0] isFixed] } {
    fail "macro $wrapper: not fixed"
  } else {
    pass "macro $wrapper $orientation"
  }
}
if { [llength $macros] != [llength $target(macros)] / 2 } {
  fail "[llength $macros] macros, expected [expr { [llength $target(macros)] / 2 }]"
}

# keep-outs: no row and no cell inside a macro's halo
lassign $target(halo_um) halo_x halo_y
set keepouts {}
set halo_area 0.0
set core [microns [$block getCoreArea]]
foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr { max($x0 - $halo_x, [lindex $core 0]) }] [expr { max($y0 - $halo_y, [lindex $core 1]) }] \
                    [expr { min($x1 + $halo_x, [lindex $core 2]) }] [expr { min($y1 + $halo_y, [lindex $core 3]) }]]
  lappend keepouts $keepout
  lassign $keepout kx0 ky0 kx1 ky1
  set halo_area [expr { $halo_area + ($kx1 - $kx0) * ($ky1 - $ky0) }]
}
set rows_inside 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if { [overlap [microns [$row getBBox]] $keepout] } {
      incr rows_inside
    }
  }
}
set cells_inside 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    continue
  }
  set box [microns [$inst getBBox]]
  foreach keepout $keepouts {
    if { [overlap $box $keepout] } {
      incr cells_inside
    }
  }
  if { [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  }
}
if { $rows_inside > 0 || $cells_inside > 0 } {
  fail "halos: $rows_inside rows and $cells_inside cells inside the $halo_x x $halo_y um keep-outs"
} else {
  pass "halos: $halo_x x $halo_y um around [llength $macros] macros are free of rows and cells"
}

# utilization: standard cells over the core outside macros and halos
lassign $core cx0 cy0 cx1 cy1
set free_area [expr { ($cx1 - $cx0) * ($cy1 - $cy0) - $halo_area }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
lassign $target(utilization_pct) low high
if { $utilization < $low || $utilization > $high } {
  fail [format "utilization %.1f%%, expected %.1f to %.1f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2)" $utilization $cell_area $free_area]
}

# pins: side by port name, signal layers, supply pins
lassign [microns [$block getDieArea]] dx0 dy0 dx1 dy1
set wrong_side 0
set wrong_layer 0
set unmatched {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    foreach box $boxes {
      lappend supply_layers [[$box getTechLayer] getName]
    }
    continue
  }
  set side ""
  foreach {edge patterns} $target(pin_sides) {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  if { $side == "" } {
    lappend unmatched $name
    continue
  }
  if { [llength $boxes] == 0 } {
    incr wrong_side
    puts "check_floorplan: $name has no pin"
    continue
  }
  foreach box $boxes {
    lassign [microns $box] x0 y0 x1 y1
    set on_edge [dict create north [expr { abs($y1 - $dy1) < 1e-3 }] south [expr { abs($y0 - $dy0) < 1e-3 }] \
                             west [expr { abs($x0 - $dx0) < 1e-3 }] east [expr { abs($x1 - $dx1) < 1e-3 }]]
    if { ![dict get $on_edge $side] } {
      incr wrong_side
      if { $wrong_side <= 5 } {
        puts "check_floorplan: $name is not on the $side edge"
      }
    }
    if { [[$box getTechLayer] getName] ni $target(pin_layers) } {
      incr wrong_layer
    }
  }
}
if { [llength $unmatched] > 0 } {
  fail "pins: [llength $unmatched] ports match no side, such as [lrange $unmatched 0 4]"
}
if { $wrong_side > 0 || $wrong_layer > 0 } {
  fail "pins: $wrong_side off their edge, $wrong_layer off layers $target(pin_layers)"
} else {
  pass "pins: every signal port on its edge, on $target(pin_layers)"
}
set supply_layers [lsort -unique $supply_layers]
if { $supply_layers ne [list $target(supply_pin_layer)] } {
  fail "supply pins on {$supply_layers}, expected $target(supply_pin_layer)"
} else {
  pass "supply pins on $target(supply_pin_layer)"
}

# routing layers: the flow's setting, and no pin or wire above it
# settings files in the order that the flow includes them, the last one winning
set max_layer ""
foreach path $::env(CHECK_CONFIG) {
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
  }
  close $config
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target(top_routing_layer)] getRoutingLevel]
if { $max_layer ne $target(top_routing_layer) } {
  fail "MAX_ROUTING_LAYER is '$max_layer', expected $target(top_routing_layer)"
} else {
  pass "MAX_ROUTING_LAYER $max_layer"
}
set above 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        incr above
      }
    }
  }
}
# the supply pins stand for the chip grid above and lie on its layer
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr above
      }
    }
  }
}
if { $above > 0 } {
  fail "$above wire or pin shapes above $target(top_routing_layer)"
} else {
  pass "no wire or pin above $target(top_routing_layer)"
}

# scan chains: scan_in[k] through the flops, by way of buffers only, to an AND
# with the scan enable that drives scan_out[k], each on one clock; ports that
# pass straight to a block's chain hold no flop and are no chain here
# an output gate counts only if it reaches a scan_out port, through buffers at
# most: a chain's last flop can also feed functional AND gates
proc reaches_scan_out { net } {
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out*} [$bterm getName]] } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output != "NULL" && [reaches_scan_out $output] } {
        return 1
      }
    }
  }
  return 0
}

proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend found {*}[sinks $output]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc source_port { net { inverted 0 } } {
  foreach bterm [$net getBTerms] {
    return [expr { $inverted ? "" : [$bterm getName] }]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        return [source_port [[$inst findITerm A] getNet] $inverted]
      } elseif { [regexp {^INV} $master] } {
        return [source_port [[$inst findITerm A] getNet] [expr { !$inverted }]]
      }
    }
  }
  return ""
}

# clock port of a flop, through the tree's buffers and inverters and the gates
proc clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [regexp {^ICG} $master] } {
        set next [[$driver findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
proc port_of { net } {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set port [port_of [[$inst findITerm Y] getNet]]
        if { $port != "" } {
          return $port
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
set chains 0
set chain_faults 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set flops {}
  set last ""
  set end ""
  while { $net != "NULL" } {
    set next {}
    set gate {}
    foreach iterm [sinks $net] {
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        lappend next [$iterm getInst]
      } elseif { [regexp {^AND2} [[[$iterm getInst] getMaster] getName]]
                 && [reaches_scan_out [[[$iterm getInst] findITerm Y] getNet]] } {
        lappend gate [$iterm getInst]
      }
    }
    if { [llength $next] > 1 } {
      fail "chain $chain: net [$net getName] feeds [llength $next] scan inputs"
      incr chain_faults
      break
    }
    if { [llength $next] == 1 } {
      incr length
      set last [lindex $next 0]
      lappend flops $last
      set net [[$last findITerm QN] getNet]
      continue
    }
    if { [llength $gate] == 1 } {
      set end [lindex $gate 0]
    }
    break
  }
  incr chained $length
  if { $length == 0 } {
    continue
  }
  incr chains
  set clocks [lsort -unique [lmap flop $flops { clock_of $flop }]]
  if { [llength $clocks] != 1 } {
    fail "chain $chain: its flops are clocked by {$clocks}"
    incr chain_faults
  } elseif { [info exists target(scan_chain_clocks)] && [dict exists $target(scan_chain_clocks) $chain] &&
             [dict get $target(scan_chain_clocks) $chain] ne [lindex $clocks 0] } {
    fail "chain $chain: on [lindex $clocks 0], expected [dict get $target(scan_chain_clocks) $chain]"
    incr chain_faults
  }
  if { $end == "" } {
    fail "chain $chain: ends at [$last getName] without an AND gate"
    incr chain_faults
    continue
  }
  set enable_port ""
  foreach pin {A B} {
    set port [source_port [[$end findITerm $pin] getNet]]
    if { $port != "" } {
      set enable_port $port
    }
  }
  set output_port [port_of [[$end findITerm Y] getNet]]
  if { $enable_port ne $target(scan_enable) || $output_port ne "scan_out\[$chain\]" } {
    fail "chain $chain: end gate [$end getName] takes '$enable_port' and drives '$output_port'"
    incr chain_faults
  }
  if { [regexp $target(scan_first_stage) [$last getName]] } {
    fail "chain $chain: ends on the synchronizer stage [$last getName]"
    incr chain_faults
  }
}
if { $chains != $target(scan_chains) } {
  fail "$chains scan chains stitched, expected $target(scan_chains)"
} elseif { $chained != $scan_flops } {
  fail "$chained of $scan_flops scan flops are in a chain"
} elseif { $chain_faults == 0 } {
  pass "$chains scan chains hold all $scan_flops scan flops, each on one clock and gated by $target(scan_enable) into its scan_out"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
