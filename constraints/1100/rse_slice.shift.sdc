# times in ps, capacitances in fF

# scan shift mode: the scan enable is held high, so that only the chains and the
# clock gates' test enables are timed
set_case_analysis 1 [get_ports scan_en]

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# every port
set shift_inputs [get_ports -filter "direction == input" {pg_* bc_* cfg_* scan_*}]
set shift_outputs [get_ports -filter "direction == output" {pg_* bc_* cfg_* scan_*}]
set_input_delay {*}$core -max 3000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 3000 $shift_outputs
set_output_delay {*}$core -min 0 $shift_outputs

# rst_n is asynchronous and only feeds the two-flop reset synchronizer, so it gets a delay
# bound in place of a clocked budget and no hold check. The layout tool counts an endpoint
# whose only check is a bound from an input without a delay as unconstrained, so the port
# gets a 0 ps input delay on clk. The bound still replaces the setup check and leaves out
# the clock's latency, and the hold check is cut as before.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
