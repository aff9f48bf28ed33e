read_db $::env(SCAN_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set output_dir $::env(SCAN_OUTPUT)
set level [$block getName]
file mkdir $output_dir

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc port_index { name pattern } {
  if { [regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> index] } {
    return $index
  }
  return -1
}

# loads of a chain link, looked for through buffers and inverters: the next
# scan input, the scan pin of a hardened block, or a scan output port (behind
# its AND gate with scan_en at this level, or straight from a block)
proc link_targets { start_net } {
  set targets {}
  set queue [list [list $start_net 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        set index [port_index [$bterm getName] scan_out]
        if { $index >= 0 } {
          lappend targets [list port $index $inversions]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [is_scan_flop $inst] } {
        if { $pin eq "SI" } {
          lappend targets [list flop $inst $inversions]
        }
      } elseif { [$master isBlock] } {
        set index [port_index $pin scan_in]
        if { $index >= 0 } {
          lappend targets [list block $inst $index $inversions]
        }
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind] } {
        set output [output_net $inst]
        if { $output ne "NULL" } {
          lappend queue [list $output [expr { $inversions + ($kind in {INV CKINV}) }]]
        }
      } elseif { [regexp {^AND2x} [$master getName]] } {
        set output [output_net $inst]
        if { $output ne "NULL" } {
          foreach target [link_targets $output] {
            if { [lindex $target 0] eq "port" } {
              lappend targets [lreplace $target end end [expr { [lindex $target end] + $inversions }]]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $targets]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ordered flops of one chain, for the fault cases
proc chain_flops { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { 1 } {
    set targets [link_targets $net]
    if { [llength $targets] != 1 || [lindex $targets 0 0] ne "flop" } {
      return $flops
    }
    set inst [lindex $targets 0 1]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" || [llength $flops] > 100000 } {
      return $flops
    }
  }
}

# chain lengths that the stitch recorded
proc read_stitch_report { path } {
  set lengths [dict create]
  if { $path eq "" || ![file readable $path] } {
    return $lengths
  }
  set channel [open $path r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^chain (\d+): (\d+) flops} $line -> chain length]
         || [regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length] } {
      dict set lengths $chain $length
    }
  }
  close $channel
  return $lengths
}

# fault case, applied to the loaded database only
if { [info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne "" } {
  puts "scan_sim: applying $::env(SCAN_FAULT)"
  source $::env(SCAN_FAULT)
}

# netlist without the physical-only cells
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
        break
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output_dir/$level.v

# block chains, as the block's own run traced them
set block_chains [dict create]
if { [info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne "" } {
  set channel [open $::env(SCAN_BLOCK_CHAINS) r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^chain (\d+) length (-?\d+) inversions (-?\d+) expected (-?\d+) } $line -> chain length inversions expected] } {
      dict set block_chains $chain [list $length $inversions $expected]
    }
  }
  close $channel
}

set stitched [read_stitch_report $::env(SCAN_STITCH_REPORT)]
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } {
  incr chains
}
if { $chains == 0 } {
  puts "scan_sim: FAIL $level has no scan_in ports"
  exit 1
}

set all_flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr all_flops
  }
}

# walk every chain from its scan_in port
set on_chain [dict create]
set rows {}
set unreferenced {}
set failures 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set expected -1
  set through {}
  set status ok
  set last "scan_in\[$chain\]"
  while { 1 } {
    if { $net eq "NULL" } {
      set status "broken after $last"
      break
    }
    set targets [link_targets $net]
    if { [llength $targets] == 0 } {
      set status [expr { $length == 0 && $through eq "" ? "not stitched" : "broken after $last" }]
      break
    }
    if { [llength $targets] > 1 } {
      set status "forks after $last"
      break
    }
    set target [lindex $targets 0]
    set kind [lindex $target 0]
    incr inversions [lindex $target end]
    if { $kind eq "port" } {
      if { [lindex $target 1] != $chain } {
        set status "ends at scan_out\[[lindex $target 1]\]"
      }
      break
    }
    set inst [lindex $target 1]
    if { $kind eq "flop" } {
      if { [dict exists $on_chain [$inst getName]] } {
        set status "reaches [$inst getName] twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      incr inversions
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      set pin [lindex $target 2]
      if { ![dict exists $block_chains $pin] } {
        set status "passes [$inst getName] chain $pin, which has no trace"
        break
      }
      lassign [dict get $block_chains $pin] block_length block_inversions block_expected
      if { $block_length < 0 } {
        set status "passes [$inst getName] chain $pin, which failed"
        break
      }
      incr length $block_length
      incr inversions $block_inversions
      lappend through "[$inst getName]/$pin"
      set last "[$inst getName]/scan_out\[$pin\]"
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
    }
  }

  # reference length: the stitch report, or the block's for a chain passed through
  if { [dict exists $stitched $chain] } {
    set expected [dict get $stitched $chain]
  } elseif { [llength $through] == 1 } {
    set expected [lindex [dict get $block_chains [lindex [split [lindex $through 0] /] end]] 2]
  } elseif { $status eq "ok" } {
    set expected $length
    lappend unreferenced $chain
  }

  if { $status eq "ok" && $expected >= 0 && $length != $expected } {
    set status "$length flops where the stitch made $expected"
  }
  if { $status eq "ok" && ($inversions - $length) % 2 != 0 } {
    set status "an odd number of inverters between its flops"
  }
  if { $status ne "ok" } {
    incr failures
    set length -1
  }
  lappend rows [list $chain $length $inversions $expected $status $through]
}

set orphans [expr { $all_flops - [dict size $on_chain] }]
set report [open $output_dir/chains.txt w]
foreach row $rows {
  lassign $row chain length inversions expected status through
  puts $report "chain $chain length $length inversions $inversions expected $expected status $status[expr { $through ne "" ? " through $through" : "" }]"
}
puts $report "flops $all_flops on_chains [dict size $on_chain] on_no_chain $orphans"
if { [llength $unreferenced] > 0 } {
  puts $report "no_stitch_record $unreferenced"
}
close $report

# expected length and polarity for the testbench; every SDFH inverts once
set header [open $output_dir/scan_chains.vh w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join [lmap row $rows { lindex $row 3 }] {, }]};"
close $header

foreach row $rows {
  lassign $row chain length inversions expected status
  if { $status ne "ok" } {
    puts "scan_sim: FAIL $level chain $chain: $status"
  }
}
if { $orphans > 0 } {
  puts "scan_sim: FAIL $level: $orphans of $all_flops scan flops are on no chain"
  incr failures
}
if { [llength $unreferenced] > 0 } {
  puts "scan_sim: $level chains $unreferenced are not in the stitch report, so their lengths are checked against the trace alone"
}
puts "scan_sim: $level traced, $chains chains, $all_flops scan flops, $failures failures"
