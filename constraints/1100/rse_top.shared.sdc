# times in ps, capacitances in fF

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers, as a
# number at each corner, because a reference register's own derates are not
# credited back against the capturing register. The flow names the corner's
# scene in port_scene, since it times each corner as a mode of its own.
source /opt/signoff/sdc.tcl
proc mean_arrival {clock} {
    if {[info exists ::port_scene]} {
        return [mean_clock_arrival $clock $::port_scene]
    }
    return [mean_clock_arrival $clock]
}
set core [mean_arrival clk]
set register_port [mean_arrival reg_clk]

# scan ports by clock, bit 8 is the register port's chain
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {[string match {scan_in\[8\]} $name] || [string match {scan_out\[8\]} $name]} continue
    if {[string match scan_in* $name]} {
        lappend core_scan_inputs $port
    } else {
        lappend core_scan_outputs $port
    }
}

# reg_clk and clk are asynchronous. The request, acknowledge and core-reset levels cross through
# two-flop synchronizers and the address, data and read data are held while they do, so every
# crossing is bounded to one core period in place of a timed check and has no hold check
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# rst_n and reg_rst_n are asynchronous and feed only reset synchronizers, here and in each
# slice, so they get a delay bound in place of a clocked budget and no hold check. rst_n runs
# the spine's length to all eight slices. With the slice's own 400 ps, 1.9 ns lets the levels'
# synchronizers release up to three cycles apart, as the reset rules allow, and is met
# unregistered. The 0 ps input delays only keep the layout tool from counting the
# synchronizers' first stages as unconstrained; the bounds still replace their setup checks.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1900 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
