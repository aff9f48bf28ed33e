# the port budgets need the mean arrival of the built tree, at each corner
source [file join [file dirname [info script]] modes.tcl]
define_corner_modes
estimate_parasitics -placement
read_corner_constraints

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# No hold buffers are approved, so hold is repaired with full-drive buffers.
# An input with its 0 ps minimum needs about 18 ps of them at FF, the 5% late
# derate on the capturing register's 354 ps of tree, and the stock limit on
# new buffers stopped the repair short of that.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
report_clocks 4_clock
