# the cone's inputs are register outputs and its outputs register inputs of
# the slice's core clock
create_clock -name clk -period 952

set_input_delay 250 -clock clk [all_inputs]
set_output_delay 150 -clock clk [all_outputs]
set_load 1.0 [all_outputs]
