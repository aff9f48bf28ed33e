# the stock report reads the extracted parasitics into one corner only. They
# are read into each corner before the constraints, so that the port budgets
# count from the routed tree, and again after them, so that the loads of the
# constraints count
source [file join [file dirname [info script]] modes.tcl]
define_corner_modes
foreach corner $::top_scenes {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_corner_constraints
foreach corner $::top_scenes {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] clock_report.tcl]
report_clocks 6_clock
foreach corner $::top_scenes {
  set report $::env(REPORTS_DIR)/6_timing_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 \
    -endpoint_path_count 1 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
