# the stock report reads the extracted parasitics into one corner only
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/6_timing_$corner.rpt
  report_clock_latency -corner $corner -digits 1 > $report
  report_clock_skew -setup -corner $corner -digits 1 >> $report
  report_clock_skew -hold -corner $corner -digits 1 >> $report
  report_checks -path_delay max -corner $corner -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -endpoint_path_count 1 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "routed slice $corner: mean register arrival [format %.1f [mean_clock_arrival clk $corner]] ps,\
    worst setup slack [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
    total [format %.1f [sta::total_negative_slack -max -corner $corner]] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}
