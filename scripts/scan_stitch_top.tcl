# the top's own scan flops, stitched by location once globally placed: bits 7:0
# on clk and bit 8 on reg_clk. The slices' chains (bits 9 and up) pass straight
# through the top and are left as the netlist has them.
set db [ord::get_db]
set block [ord::get_db_block]

set chain_sets {
  clk {0 1 2 3 4 5 6 7}
  reg_clk {8}
}

# reset synchronizers count as synchronizers here, since their first stage
# takes an asynchronous input as well
set first_stage_pattern {(^|[./])u_\w*(sync|reset)\w*[./]stage1\y}
if { [info exists ::env(SCAN_FIRST_STAGE_PATTERN)] } {
  set first_stage_pattern $::env(SCAN_FIRST_STAGE_PATTERN)
}

set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

# port nets are kept from repair by dont_touch, which also refuses new
# connections, so it is lifted around each edit
proc connect_kept { iterm net } {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a register clock pin, through clock gates, buffers and
# inverters
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# scan enable as the flops see it, behind its port buffer
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
    set scan_enable_net [[$inst findITerm Y] getNet]
    break
  }
}

# flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 951 "[$inst getName] is stitched already"
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 952 "[$inst getName] is not placed"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chain_sets $clock] } {
    utl::error FLW 953 "[$inst getName] is clocked by '$clock', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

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

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock flops "first ... last"]
dict for {clock chains} $chain_sets {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 954 "no scan flops on $clock"
  }

  # bands of equal count from south to north; each chain runs east through
  # the south half of its band and back west through the north half, so that
  # it starts and ends nearest the west edge, where its ports are, and its
  # long hops along the spine fall between flops, which have a whole cycle
  set members [lsort -integer -index 2 [dict get $flops $clock]]
  set total [llength $members]
  set count [llength $chains]
  foreach chain $chains index [lsearch -all $chains *] {
    set band [lrange $members [expr { $index * $total / $count }] [expr { ($index + 1) * $total / $count - 1 }]]
    set middle [expr { [llength $band] / 2 }]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr { $middle - 1 }]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $middle end]]]

    # a synchronizer's first stage is moved off the end of the chain
    set end [expr { [llength $order] - 1 }]
    while { $end > 0 && [regexp $first_stage_pattern [[lindex $order end 0] getName]] } {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr end -1
    }
    if { [regexp $first_stage_pattern [[lindex $order end 0] getName]] } {
      utl::error FLW 955 "chain $chain holds only synchronizer first stages"
    }

    # scan_in port buffer at the pin
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if { $input_net == "NULL" } {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $input_net
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    connect_kept [$buffer findITerm A] $input_net
    lassign [pin_centre $input_port] pin_x pin_y
    place_at $buffer $pin_x $pin_y
    set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
    [$buffer findITerm Y] connect $previous

    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
    }

    # chain end ANDed with scan_en beside the last flop, then the port
    # buffer at the pin; the netlist's constant driver of the port goes
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_port getNet]
    if { $output_net == "NULL" } {
      set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $output_port connect $output_net
    }
    set kept [$output_net isDoNotTouch]
    $output_net setDoNotTouch 0
    set old_driver [driver_of $output_net]
    if { $old_driver != "NULL" } {
      set old_inst [$old_driver getInst]
      set old_inputs {}
      foreach iterm [$old_inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend old_inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $old_inst
      foreach net $old_inputs {
        remove_unloaded $net
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable_net
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    set last [lindex $order end 0]
    lassign [$last getLocation] last_x last_y
    place_at $gate $last_x $last_y
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output_net
    $output_net setDoNotTouch $kept
    lassign [pin_centre $output_port] pin_x pin_y
    place_at $buffer $pin_x $pin_y

    puts $report [format "%-6d %-8s %6d  %s ... %s" $chain $clock [llength $order] \
      [[lindex $order 0 0] getName] [$last getName]]
  }
}
close $report
global_connect

dict for {clock members} $flops {
  puts "scan stitch: [llength $members] flops on $clock in [llength [dict get $chain_sets $clock]] chains"
}
