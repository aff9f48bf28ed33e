# port budgets count from the mean arrival at the top's registers, which
# exists only now that the tree is built, at each corner in a mode of its own
source [file join [file dirname [info script]] modes.tcl]
define_corner_modes
estimate_parasitics -placement
read_corner_constraints

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# no hold buffers are approved, so hold is repaired with full-drive buffers.
# An intake or parser group input needs about 20 ps of them at FF: its budget
# counts from the mean arrival, and the 5% late derate on the capturing
# register's 400 ps of tree is not credited back. The stock limit on new
# buffers stopped the repair short of that
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
report_clocks 4_clock
