# functional mode: the scan enable is held low, so that only functional paths are timed
set_case_analysis 0 [get_ports scan_en]

source constraints/1100/rse_slice.sdc
