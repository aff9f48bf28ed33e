lassign $argv top out_dir cells_dir flavours parameters black_boxes sdc
set sources [lrange $argv 7 end]
if {$sdc eq "" || ![llength $sources]} {
    puts stderr "synth.tcl: expected TOP OUT_DIR CELLS_DIR VT PARAMETERS BLACK_BOXES SDC RTL ..."
    exit 2
}
file mkdir $out_dir
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries, the first of which gives ps and fF
foreach vt $flavours {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# flip-flops and clock gates come from the first threshold alone
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $flavours 0]_SS_nldm_*.lib]
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# approved cell list
set channel [open $cells_dir/dont_use.txt r]
set removed [split [string trim [read $channel]] \n]
close $channel
if {![llength $removed]} {
    puts stderr "synth.tcl: $cells_dir/dont_use.txt is empty"
    exit 2
}

# DFFHQx4 and the asynchronous-reset flop have no scan twin, and scan flops are only swapped in
# at layout, so synthesis maps every register to DFFHQN
set_dont_use -quiet [concat $removed {DFFHQx4_* DFFASRHQN* SDF*}]

# design
set options [list -top $top]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
foreach box $black_boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# registers as written, for the sign-off RTL check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 2

# leakage at SS is several times that at TT, so the low thresholds are priced as a cell of twice
# the area. On the slice the default price gave 9% SLVT and 15 ps to spare on the allocator path,
# this one 0.2% SLVT and a miss of 12 to 19 ps there by the estimate, which is left to the
# threshold swaps of layout repair
set_layout_estimate -figures {leak_price 1.0}

read_sdc -read_dir /opt/signoff $sdc

# clock gates placed in the RTL stay, even where an enable is constant
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/synth.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/checks.txt
