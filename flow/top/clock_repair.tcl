# port budgets count from the mean arrival at the top's registers, which
# exists only now that the tree is built
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# no hold buffers are approved, so hold is repaired with full-drive buffers.
# Every intake and parser group input needs 30 to 40 ps of them at FF: its
# budget counts from the mean arrival, and the 5% derates on a 400 ps tree
# are not credited back between that reference and the capturing register.
# The stock limit on new buffers stopped the repair short of that
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
report_clocks 4_clock
