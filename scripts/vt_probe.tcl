# Probe, not a flow stage: how much of the top's SLVT its routed timing needs.
# On the grade's routed top, with the flow's extraction, each SLVT cell is
# turned back to its LVT twin, from the most setup slack down, and kept LVT
# only while the cell's own output and the whole design keep VT_PROBE_MARGIN
# ps of setup slack. The twins share footprint and pins, so no wire changes.
# Step swap (SS) writes the masters that result and reports setup, hold at
# SS, slew and load limits and leakage; step hold (FF) reads them and
# reports hold. The database is never written back.
set step $::env(VT_PROBE_STEP)
set out $::env(VT_PROBE_OUT)

foreach library $::env(VT_PROBE_LIBS) {
  read_liberty $library
}
read_db $::env(VT_PROBE_DB)

# logic cells only: fill, tap and decap cells carry no timing
proc core_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE" } {
      lappend insts $inst
    }
  }
  return $insts
}
proc slvt_count {} {
  set count 0
  foreach inst [core_insts] {
    if { [string match *_SL [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
# worst setup slack at the instance's outputs
proc output_slack { inst } {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# without a masters file the hold step times the database as routed
if { $step eq "hold" && $::env(VT_PROBE_MASTERS) ne "" } {
  set channel [open $::env(VT_PROBE_MASTERS) r]
  set changed 0
  while { [gets $channel line] >= 0 } {
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } {
      puts "vt_probe: FAIL no instance $name"
      exit 1
    }
    if { [[$inst getMaster] getName] ne $master } {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr changed
    }
  }
  close $channel
  puts "vt_probe: $changed masters read from [file tail $::env(VT_PROBE_MASTERS)]"
}

source $::env(VT_PROBE_SET_RC)
source $::env(VT_PROBE_FINAL_RC)
read_spef $::env(VT_PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VT_PROBE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VT_PROBE_SPEF)

set cells [llength [core_insts]]
if { $step eq "hold" } {
  puts [format "vt_probe: FF worst hold %.1f ps, worst setup %.1f ps, SLVT %d of %d cells" \
    [sta::worst_slack -min] [sta::worst_slack -max] [slvt_count] $cells]
  report_checks -path_delay min -group_path_count 5 -format end > $out.rpt
  exit
}

set margin $::env(VT_PROBE_MARGIN)
if { ![string is double -strict $margin] } {
  puts "vt_probe: FAIL margin '$margin' is not a number of ps"
  exit 1
}
puts [format "vt_probe: before: SS worst setup %.1f ps, hold %.1f ps, SLVT %d of %d cells" \
  [sta::worst_slack -max] [sta::worst_slack -min] [slvt_count] $cells]
report_power > $out.power_before.rpt

set candidates {}
foreach inst [core_insts] {
  if { [string match *_SL [[$inst getMaster] getName]] } {
    lappend candidates [list [output_slack $inst] $inst]
  }
}
set turned 0
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst
  set slvt [$inst getMaster]
  set lvt [[ord::get_db] findMaster [regsub {_SL$} [$slvt getName] {_L}]]
  if { $slack < $margin || $lvt eq "NULL" } {
    incr kept
    continue
  }
  $inst swapMaster $lvt
  if { [output_slack $inst] < $margin || [sta::worst_slack -max] < $margin } {
    $inst swapMaster $slvt
    incr kept
  } else {
    incr turned
  }
}

puts [format "vt_probe: margin %s ps: %d turned to LVT, %d kept SLVT; SS worst setup %.1f ps, hold %.1f ps, SLVT %d of %d cells, %d slew and %d load violations" \
  $margin $turned $kept [sta::worst_slack -max] [sta::worst_slack -min] [slvt_count] $cells \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_power > $out.power_after.rpt
report_checks -path_delay max -group_path_count 5 -format end > $out.rpt

set channel [open $out.masters w]
foreach inst [core_insts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
