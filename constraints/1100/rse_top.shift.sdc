# times in ps, capacitances in fF

# scan shift mode: the scan enable is held high, so that only the chains and the
# clock gates' test enables are timed
set_case_analysis 1 [get_ports scan_en]

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

source constraints/1100/rse_top.shared.sdc

# ports on the core clock
set core_inputs [concat [get_ports -filter "direction == input" {dp_* pg* scan_en}] $core_scan_inputs]
set core_outputs [concat [get_ports -filter "direction == output" {dp_* pg*}] $core_scan_outputs]
set_input_delay -clock clk -max [expr {$core + 3000}] $core_inputs
set_input_delay -clock clk -min [expr {$core + 0}] $core_inputs
set_output_delay -clock clk -max [expr {3000 - $core}] $core_outputs
set_output_delay -clock clk -min [expr {0 - $core}] $core_outputs

# ports on the register port clock
set register_inputs [get_ports -filter "direction == input" {rp_* scan_in[8]}]
set register_outputs [get_ports -filter "direction == output" {rp_* scan_out[8]}]
set_input_delay -clock reg_clk -max [expr {$register_port + 3000}] $register_inputs
set_input_delay -clock reg_clk -min [expr {$register_port + 0}] $register_inputs
set_output_delay -clock reg_clk -max [expr {3000 - $register_port}] $register_outputs
set_output_delay -clock reg_clk -min [expr {0 - $register_port}] $register_outputs
set_input_delay -clock reg_clk -max [expr {$register_port + 3000}] -add_delay [get_ports scan_en]
set_input_delay -clock reg_clk -min [expr {$register_port + 0}] -add_delay [get_ports scan_en]
