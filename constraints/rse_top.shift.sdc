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

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers, taken
# as a number at each corner. Counted from a reference register instead, they
# would carry that register's 5% early and late derates on a tree of 400 to
# 630 ps, which the timer does not credit back against the capturing
# register's.
# Sign-off reads one corner a session; the layout flow times each corner in a
# mode of its own and names that corner's scene in port_scene.
source /opt/signoff/sdc.tcl
proc mean_arrival {clock} {
    if {[info exists ::port_scene]} {
        return [mean_clock_arrival $clock $::port_scene]
    }
    return [mean_clock_arrival $clock]
}
set core [mean_arrival clk]
set register_port [mean_arrival reg_clk]

# ports on the core clock
set core_inputs [get_ports -filter "direction == input" {dp_* pg* scan_en}]
set core_outputs [get_ports -filter "direction == output" {dp_* pg*}]
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {[string match {scan_in\[8\]} $name] || [string match {scan_out\[8\]} $name]} continue
    if {[string match scan_in* $name]} {
        lappend core_inputs $port
    } else {
        lappend core_outputs $port
    }
}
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

# reg_clk and clk are asynchronous. The request, acknowledge and core-reset levels cross through
# two-flop synchronizers and the address, data and read data are held while they do, so every
# crossing is bounded to one core period in place of a timed check and has no hold check
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# rst_n and reg_rst_n are asynchronous and feed only reset synchronizers, here and in each
# slice, so they get a delay bound in place of a clocked budget and no hold check. The layout
# tool counts an endpoint whose only check is a bound from an input without a delay as
# unconstrained, so each port gets a 0 ps input delay on the clock of the domain that it
# resets. The bounds still replace the setup checks and leave out the clocks' latency, and
# the hold checks are cut as before.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1900 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
