# the stock repair after global routing is replaced: the port budgets are set
# again from the mean arrival on the global routes first, so that the
# reference register is the one that sign-off picks on the routed top
source [file join [file dirname [info script]] modes.tcl]
define_corner_modes
estimate_parasitics -global_routing
read_corner_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# no design repair here: slew and load were repaired after placement, and on
# global routes the repair buffered 23,762 nets as long wires, against no
# limit, adding 28,260 buffers and overflow in the spine.
# Setup only: the global routes put the tree about 25% later than extraction
# does, and a hold repair against that added 7,688 buffers to the 14,184 of the
# tree step. Hold is repaired after the tree, on the tree as it is built
# the spine's every stack costs its half-segments up to 40 ps once routed
# (routed run 18), so the repair keeps 20 ps in hand here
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
