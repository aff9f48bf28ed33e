# times in ps, capacitances in fF

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their own delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# parser group bus and scan chains, outer edge
set outer_inputs [get_ports -filter "direction == input" {pg_* scan_in*}]
set outer_outputs [get_ports -filter "direction == output" {pg_* scan_out*}]
set_input_delay {*}$core -max 465 $outer_inputs
set_input_delay {*}$core -min 0 $outer_inputs
set_output_delay {*}$core -max 465 $outer_outputs
set_output_delay {*}$core -min 0 $outer_outputs

# broadcast, configuration bus and scan enable, inner edge
set inner_inputs [get_ports -filter "direction == input" {bc_* cfg_* scan_en}]
set inner_outputs [get_ports -filter "direction == output" {bc_* cfg_*}]
set_input_delay {*}$core -max 550 $inner_inputs
set_input_delay {*}$core -min 0 $inner_inputs
set_output_delay {*}$core -max 550 $inner_outputs
set_output_delay {*}$core -min 0 $inner_outputs

# rst_n is asynchronous and only feeds the two-flop reset synchronizer, so it gets a delay
# bound in place of a clocked budget and no hold check. The layout tool counts an endpoint
# whose only check is a bound from an input without a delay as unconstrained, so the port
# gets a 0 ps input delay on clk. The bound still replaces the setup check and leaves out
# the clock's latency, and the hold check is cut as before.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
