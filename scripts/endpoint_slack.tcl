# the slice alone, as its own sign-off times it: views netlist and extraction,
# its own constraints of the mode, propagated clocks
source [file dirname [info script]]/endpoint_list.tcl

foreach library $::env(ENDPOINT_LIBS) {
  read_liberty $library
}
read_verilog $::env(ENDPOINT_NETLIST)
link_design rse_slice
source $::env(ENDPOINT_TIMER_SETTINGS)
read_spef $::env(ENDPOINT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]

foreach check $::env(ENDPOINT_CHECKS) {
  write_endpoint_slacks $::env(ENDPOINT_OUTPUT).$check $check
}
