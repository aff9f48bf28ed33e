# the stock report reads the extracted parasitics into one corner only. They
# are read into each corner before the modes, so that the port budgets count
# from the routed tree, and into every scene after them, so that the loads of
# the constraints count
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] modes.tcl]
foreach scene [concat {*}[dict values $::mode_scenes]] {
  read_spef -corner $scene $spef
}

dict for { mode scenes } $::mode_scenes {
  set_mode $mode
  foreach scene $scenes {
    set report $::env(REPORTS_DIR)/6_timing_$scene.rpt
    report_clock_latency -scenes $scene -digits 1 > $report
    report_clock_skew -setup -scenes $scene -digits 1 >> $report
    report_clock_skew -hold -scenes $scene -digits 1 >> $report
    report_checks -path_delay max -scenes $scene -group_path_count 10 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $scene -group_path_count 10 \
      -endpoint_path_count 1 -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "routed slice $scene: worst setup slack [format %.1f [sta::worst_slack -max -corner $scene]] ps,\
      total [format %.1f [sta::total_negative_slack -max -corner $scene]] ps,\
      worst hold slack [format %.1f [sta::worst_slack -min -corner $scene]] ps"
  }
}
set_mode [lindex [dict keys $::mode_scenes] 0]
foreach corner $::env(CORNERS) {
  puts "routed slice $corner: mean register arrival [format %.1f [mean_clock_arrival clk $corner]] ps"
}
