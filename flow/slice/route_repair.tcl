# the stock repair after global routing is skipped for this one: the port
# budgets are set again from the mean arrival on the global routes first, so
# that the reference register is the one that sign-off picks on the routed
# slice. The one picked after the tree was left 5 ps off at FF, all of it
# against the hold of the ports
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -global_routing

# the router writes no congestion report where there is no overflow
file delete $::env(REPORTS_DIR)/congestion_post_repair_design.rpt $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# scan_en is held in every mode, which leaves its buffer tree with no slew to
# judge, so the hold is lifted while the design repair runs and read back
# from the constraints before the timing repair
foreach mode [dict keys $::mode_scenes] {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
source [file join [file dirname [info script]] modes.tcl]
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# timing on global routes in each mode at each corner, before detailed routing is started
dict for { mode scenes } $::mode_scenes {
  set_mode $mode
  foreach scene $scenes {
    set report $::env(REPORTS_DIR)/5_1_grt_timing_$scene.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 10 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -scenes $scene -group_path_count 5 \
      -endpoint_path_count 1 -digits 1 >> $report
    puts "global route $scene: worst setup slack [format %.1f [sta::worst_slack -max -corner $scene]] ps,\
      total [format %.1f [sta::total_negative_slack -max -corner $scene]] ps,\
      worst hold slack [format %.1f [sta::worst_slack -min -corner $scene]] ps"
  }
}
set_mode [lindex [dict keys $::mode_scenes] 0]
