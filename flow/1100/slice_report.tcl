# placed slice at the slow corner in functional mode, with the project's mode
# constraints, which hold scan_en low and carry the 5% derates
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/1100/rse_slice.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_design_area > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "placed slice: worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  total [format %.1f [sta::total_negative_slack -max]] ps,\
  [sta::endpoint_violation_count max] failing endpoints"
puts "placed slice: report in $report"

write_def $::env(PLACED_DEF)
