source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source [file join [file dirname [info script]] outline.tcl]
derive_outline

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# setup at the slow corner
report_tns > $reports/3_top_tns.rpt
report_wns >> $reports/3_top_tns.rpt
report_worst_slack -max >> $reports/3_top_tns.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/3_top_setup.rpt

# worst setup slack by kind of path; paths into and out of the slices are
# timed against the slice's own timing views
proc outside_slices {pins} {
    set result {}
    foreach pin $pins {
        if {![string match u_slice* [get_full_name $pin]]} {
            lappend result $pin
        }
    }
    return $result
}
set top_clocks [outside_slices [all_registers -clock_pins]]
set top_data [outside_slices [all_registers -data_pins]]
set slice_inputs [get_pins -quiet -filter "direction == input" u_slice*/*]
set slice_clocks [get_pins -quiet u_slice*/clk]
set kinds [list \
    "top register to top register" $top_clocks $top_data \
    "top register to slice" $top_clocks $slice_inputs \
    "slice to top register" $slice_clocks $top_data \
    "input port to top register" [all_inputs] $top_data \
    "top register to output port" $top_clocks [all_outputs] \
    "input port to slice" [all_inputs] $slice_inputs \
    "slice to output port" $slice_clocks [all_outputs]]
set summary [open $reports/3_top_paths.rpt w]
puts $summary [format "%-30s %10s %10s" kind worst_ps endpoints]
foreach {kind from to} $kinds {
    set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts $summary [format "%-30s %10s %10d" $kind - 0]
        continue
    }
    set worst [get_property [lindex $ends 0] slack]
    foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    puts $summary [format "%-30s %10.1f %10d" $kind $worst [llength $ends]]
}
close $summary

# spine paths: every register in the spine band, and the slices' inner pins
set spine_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x < [lindex $::slice_place 0 0] || $y < $::spine_bottom || $y > $::spine_top} {
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell ne "" && [get_property $cell is_sequential]} {
        lappend spine_pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
}
foreach slice [find_slices] {
    lappend spine_pins {*}[get_pins -quiet [$slice getName]/bc_*]
    lappend spine_pins {*}[get_pins -quiet [$slice getName]/cfg_*]
}
report_checks -path_delay max -to $spine_pins -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/3_top_spine.rpt

# congestion from a global route of the placed design
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/3_top_congestion.rpt -allow_congestion -verbose

# spine usage by layer from the route guides
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bottom [expr {int($::spine_bottom * $dbu)}]
set top [expr {int($::spine_top * $dbu)}]
set usage [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
            dict incr usage [[$guide getLayer] getName] [expr {[$box dx] / $dbu}]
        }
    }
}
set spine_report [open $reports/3_top_spine_layers.rpt w]
puts $spine_report [format "spine %.2f to %.2f um" $::spine_bottom $::spine_top]
puts $spine_report [format "%-6s %12s" layer guide_um]
foreach layer [lsort [dict keys $usage]] {
    puts $spine_report [format "%-6s %12.0f" $layer [dict get $usage $layer]]
}
close $spine_report

write_def $::env(PLACED_DEF)
