# times in ps, capacitances in fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

source constraints/1100/rse_top.shared.sdc

# deparser intake, west edge
set intake_inputs [get_ports -filter "direction == input" dp_*]
set intake_outputs [get_ports -filter "direction == output" dp_*]
set_input_delay -clock clk -max [expr {$core + 380}] $intake_inputs
set_input_delay -clock clk -min [expr {$core + 0}] $intake_inputs
set_output_delay -clock clk -max [expr {380 - $core}] $intake_outputs
set_output_delay -clock clk -min [expr {0 - $core}] $intake_outputs

# parser group buses of the eight slices
set group_inputs [get_ports -filter "direction == input" pg*]
set group_outputs [get_ports -filter "direction == output" pg*]
set_input_delay -clock clk -max [expr {$core + 430}] $group_inputs
set_input_delay -clock clk -min [expr {$core + 0}] $group_inputs
set_output_delay -clock clk -max [expr {430 - $core}] $group_outputs
set_output_delay -clock clk -min [expr {0 - $core}] $group_outputs

# scan chains
set_input_delay -clock clk -max [expr {$core + 430}] $core_scan_inputs
set_input_delay -clock clk -min [expr {$core + 0}] $core_scan_inputs
set_output_delay -clock clk -max [expr {430 - $core}] $core_scan_outputs
set_output_delay -clock clk -min [expr {0 - $core}] $core_scan_outputs
set_input_delay -clock reg_clk -max [expr {$register_port + 430}] [get_ports {scan_in[8]}]
set_input_delay -clock reg_clk -min [expr {$register_port + 0}] [get_ports {scan_in[8]}]
set_output_delay -clock reg_clk -max [expr {430 - $register_port}] [get_ports {scan_out[8]}]
set_output_delay -clock reg_clk -min [expr {0 - $register_port}] [get_ports {scan_out[8]}]

# scan enable reaches the clock gates and scan flops of both domains
set_input_delay -clock clk -max [expr {$core + 430}] [get_ports scan_en]
set_input_delay -clock clk -min [expr {$core + 0}] [get_ports scan_en]
set_input_delay -clock reg_clk -max [expr {$register_port + 430}] -add_delay [get_ports scan_en]
set_input_delay -clock reg_clk -min [expr {$register_port + 0}] -add_delay [get_ports scan_en]

# register port, west edge
set register_inputs [get_ports -filter "direction == input" rp_*]
set register_outputs [get_ports -filter "direction == output" rp_*]
set_input_delay -clock reg_clk -max [expr {$register_port + 2500}] $register_inputs
set_input_delay -clock reg_clk -min [expr {$register_port + 0}] $register_inputs
set_output_delay -clock reg_clk -max [expr {2500 - $register_port}] $register_outputs
set_output_delay -clock reg_clk -min [expr {0 - $register_port}] $register_outputs
