# the functional constraints with 300 ps more setup uncertainty on the core
# clock, which must leave negative setup slack
source constraints/rse_top.func.sdc
set_clock_uncertainty -setup 330 [get_clocks clk]
