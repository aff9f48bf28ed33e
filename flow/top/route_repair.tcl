# replaces the stock repair; the port budgets are read again from the mean
# arrivals on the global routes
source [file join [file dirname [info script]] modes.tcl]
define_corner_modes
estimate_parasitics -global_routing
read_corner_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# Setup only. A design repair on global routes buffered 23,762 nets as long
# wires and overflowed the spine, and the global routes put the tree about 25%
# later than extraction does, so a hold repair here added 7,688 buffers.
# 20 ps are kept for the spine's stacks, which cost up to 40 ps once routed
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] clock_report.tcl]
report_clocks 5_clock
foreach corner $::top_scenes {
  set report $::env(REPORTS_DIR)/5_1_grt_timing_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 \
    -endpoint_path_count 1 -digits 1 >> $report
}
