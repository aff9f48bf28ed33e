# the cone's inputs are register outputs of the slice's core clock, and
# bc_valid, which arrives 550 ps into the period after its port buffer
create_clock -name clk -period 909

set_input_delay 250 -clock clk [all_inputs]
set_input_delay 600 -clock clk [get_ports bc_valid]
set_output_delay 150 -clock clk [all_outputs]
set_load 1.0 [all_outputs]
