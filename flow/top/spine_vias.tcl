source [file join [file dirname [info script]] outline.tcl]
derive_outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [[$tech findLayer M2] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
set bottom [ord::microns_to_dbu $::spine_bottom]
set top [ord::microns_to_dbu $::spine_top]
set rail_pitch [ord::microns_to_dbu 0.54]

# in the spine each strap keeps the stacks on every other rail of its net,
# alternating from strap to strap, because the M4 and M6 landings of a full
# column take the tracks that the spine's long nets need; every rail still
# meets a strap of its net every 21.6 um

# straps within 21.6 um of the west and east die edges keep every stack: a
# rail there is fed from one side only, and with every other stack gone the
# clock root buffer at the west edge was the grid's worst point (13.5 mV in
# routed run 17)
set edge_reach [ord::microns_to_dbu 21.6]
set die_right [[$block getDieArea] xMax]

proc via_levels { box } {
  set via [$box getTechVia]
  if { $via == "NULL" } {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] == $m7 } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]

  # vias from M2 up to M7 and the landings on M3 to M6 between them
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if { [$box yMin] < $bottom || [$box yMax] > $top } {
        continue
      }
      if { [$box isVia] } {
        lassign [via_levels $box] low high
        if { $low < $m2 || $high > $m7 } {
          continue
        }
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        if { $level <= $m2 || $level >= $m7 } {
          continue
        }
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set strap [lsearch -exact -integer [lmap span $straps {
        expr { $x >= [lindex $span 0] && $x <= [lindex $span 1] }
      }] 1]
      if { $strap < 0 || [lindex $straps $strap 1] < $edge_reach
           || [lindex $straps $strap 0] > $die_right - $edge_reach } {
        continue
      }
      set rail [expr { int(round(double([$box yMin] + [$box yMax]) / 2 / $rail_pitch)) }]
      if { ($strap + $rail) % 2 == 0 } {
        incr kept
      } else {
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts [format "spine vias: %d shapes of the rail stacks removed, %d kept, between %.2f and %.2f um" \
  $removed $kept $::spine_bottom $::spine_top]
