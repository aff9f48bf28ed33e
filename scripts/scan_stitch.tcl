# stitch the scan flops into one chain per scan_in port, by location: the flops
# are cut into vertical strips of equal count, and each chain runs down the west
# half of its strip and back up the east half, so that it starts and ends at the
# outer edge where its ports are
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# no chain may end on the first stage of a synchronizer
set first_stage_pattern {(^|[./])(u_\w*sync\w*)[./]stage1\y}
if { [info exists ::env(SCAN_FIRST_STAGE_PATTERN)] } {
  set first_stage_pattern $::env(SCAN_FIRST_STAGE_PATTERN)
}

set scan_enable_net [[$block findBTerm scan_en] getNet]

set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 } {
  utl::error FLW 931 "no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    if { [[$inst findITerm SI] getNet] != "NULL" } {
      utl::error FLW 932 "[$inst getName] is stitched already"
    }
    if { ![$inst isPlaced] } {
      utl::error FLW 933 "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc net_of { iterm name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# drop a net that drives nothing any more, with the tie cells and buffers
# that only fed it
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if { $input_net == "NULL" || [$input_net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        return
      }
      lappend inputs $input_net
    }
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      remove_unloaded $input_net
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set strip [lsort -integer -index 1 [lrange $flops $first $last]]
  set middle [expr { [llength $strip] / 2 }]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr { $middle - 1 }]]] \
    [lsort -integer -index 2 [lrange $strip $middle end]]]

  # move a synchronizer's first stage off the end of the chain
  set end [expr { [llength $order] - 1 }]
  while { $end > 0 && [regexp $first_stage_pattern [[lindex $order $end 0] getName]] } {
    set order [linsert [lreplace $order $end $end] 0 [lindex $order $end]]
  }
  if { [regexp $first_stage_pattern [[lindex $order end 0] getName]] } {
    utl::error FLW 934 "chain $chain holds only synchronizer first stages"
  }

  # the scan ports get port buffers of their own, as every other port has
  set first_flop [lindex $order 0 0]
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  [$port_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$port_buffer findITerm Y] connect $previous
  set location [$first_flop getLocation]
  $port_buffer setLocation [lindex $location 0] [lindex $location 1]
  $port_buffer setPlacementStatus PLACED

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  # the chain end is gated by scan_en, so scan_out stays low in functional mode;
  # the port gets a net of its own, since the netlist may tie all scan outputs
  # to one constant net
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_port getNet]
  if { $old_net != "NULL" } {
    $output_port disconnect
    remove_unloaded $old_net
  }
  set output_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $output_port connect $output_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gated_net
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $output_net
  set last_flop [lindex $order end 0]
  set location [$last_flop getLocation]
  foreach inst [list $gate $port_buffer] {
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
  }

  puts $report "chain $chain: [llength $order] flops, scan_in\[$chain\] -> [[lindex $order 0 0] getName] ...\
    [$last_flop getName] -> [$gate getName] -> scan_out\[$chain\]"
}
close $report
global_connect
puts "scan stitch: $total flops in $chains chains of [expr { $total / $chains }] to [expr { ($total + $chains - 1) / $chains }]"
