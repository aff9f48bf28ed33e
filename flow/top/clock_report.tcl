source /opt/signoff/sdc.tcl

# clock arrival at a pin in one corner, midway between early and late
proc clock_arrival { pin corner clock } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# the slices' own latency from clk to their flops, as their models state it
# for a sharp edge: the shortest and the longest path
proc slice_latency { corner } {
  foreach library [get_libs *] {
    set cell [get_lib_cells -quiet [get_name $library]/rse_slice]
    if { $cell == "" } {
      continue
    }
    set file [get_property $library filename]
    set channel [open $file]
    set text [read $channel]
    close $channel
    if { ![string match *_$corner.lib [file tail $file]] } {
      continue
    }
    set latency {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $kind]
      if { [regexp $pattern $text -> value] } {
        lappend latency $value
      }
    }
    return $latency
  }
  return {}
}

# standard-cell area of the top's own cells, and that of its hold buffers
proc cell_area { } {
  set area 0.0
  set hold 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    set cell [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    set area [expr { $area + $cell }]
    if { [string match hold* [$inst getName]] } {
      set hold [expr { $hold + $cell }]
    }
  }
  return [list $area $hold]
}

proc report_clocks { stem } {
  set block [ord::get_db_block]
  lassign [cell_area] area hold
  puts [format "%s: top cell area %.0f um2, hold buffers %.0f um2 (%.1f%%)" $stem $area $hold \
    [expr { 100.0 * $hold / $area }]]
  foreach corner $::top_scenes {
    set report [open $::env(REPORTS_DIR)/${stem}_$corner.rpt w]
    foreach clock {clk reg_clk} {
      set times {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if { [string match u_slice* [get_full_name $pin]] } {
          continue
        }
        set time [clock_arrival $pin $corner $clock]
        if { $time ne "" } {
          lappend times $time
        }
      }
      if { [llength $times] == 0 } {
        puts $report "$clock: no register arrivals"
        continue
      }
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      set ::clock_mean($clock,$corner) $mean
      puts $report [format "%s registers: %d, insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $clock [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
    }

    set internal [slice_latency $corner]
    puts $report ""
    puts $report [format "%-9s %10s %20s %20s" slice clk_pin_ps "flops ps (model)" "flops - top mean ps"]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set pin_time [clock_arrival [get_pins [$inst getName]/clk] $corner clk]
      if { $pin_time eq "" || [llength $internal] != 2 } {
        puts $report "[$inst getName]: no clock arrival or no model latency"
        continue
      }
      set early [expr { $pin_time + [lindex $internal 0] }]
      set late [expr { $pin_time + [lindex $internal 1] }]
      set mean $::clock_mean(clk,$corner)
      puts $report [format "%-9s %10.1f %20s %20s" [$inst getName] $pin_time \
        [format "%.1f to %.1f" $early $late] [format "%+.1f to %+.1f" [expr { $early - $mean }] [expr { $late - $mean }]]]
    }
    puts $report ""
    close $report
    report_clock_skew -setup -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/${stem}_$corner.rpt
    report_clock_skew -hold -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/${stem}_$corner.rpt
    puts "$stem $corner: [exec head -2 $::env(REPORTS_DIR)/${stem}_$corner.rpt | tr \\n { }]\
      worst setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
      total [format %.1f [sta::total_negative_slack -max -corner $corner]] ps,\
      worst hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  }
}
