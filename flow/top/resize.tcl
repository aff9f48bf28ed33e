# scan_en reaches every scan flop and clock gate, over 7,000 pins, and gets a
# buffer tree only if the design repair sees it switch: lift the functional
# hold on it for this step
unset_case_analysis [get_ports scan_en]
