#!/usr/bin/env tclsh
# usage: tclsh slice_views.tcl OUT_DIR [WIDTH HEIGHT]
# Stand-ins for the slice's own views until its layout exists: every figure
# timed through them is an estimate.

set out_dir [lindex $argv 0]
set width   [expr {[llength $argv] > 1 ? [lindex $argv 1] : 183.006}]
set height  [expr {[llength $argv] > 2 ? [lindex $argv 2] : 129.06}]
set containers 16
set period 952.0

# ports: name width direction edge budget_ps
set ports {
    {pg_header_valid   1    output outer 465}
    {pg_header_data    1024 output outer 465}
    {pg_header_handle  8    output outer 465}
    {pg_header_port    3    output outer 465}
    {pg_slot_grant     8    output outer 465}
    {pg_slot_request   8    input  outer 465}
    {pg_return_valid   1    input  outer 465}
    {pg_return_handle  8    input  outer 465}
    {pg_return_vector  512  input  outer 465}
    {pg_rejoin_valid   1    output outer 465}
    {pg_rejoin_vector  512  output outer 465}
    {pg_rejoin_error   1    output outer 465}
    {scan_in           8    input  outer 0}
    {scan_out          8    output outer 0}
    {bc_valid          1    input  inner 550}
    {bc_header         1024 input  inner 550}
    {bc_record         RECORD input inner 550}
    {bc_port           3    input  inner 550}
    {bc_profile        3    input  inner 550}
    {bc_ready          1    output inner 550}
    {cfg_valid         1    input  inner 550}
    {cfg_write         1    input  inner 550}
    {cfg_addr          8    input  inner 550}
    {cfg_wdata         32   input  inner 550}
    {cfg_rvalid        1    output inner 550}
    {cfg_rdata         32   output inner 550}
    {scan_en           1    input  inner 0}
    {rst_n             1    input  inner 0}
    {clk               1    input  inner 0}
}

proc bits {name size} {
    if {$size == 1} {
        return [list $name]
    }
    set result {}
    for {set i 0} {$i < $size} {incr i} {
        lappend result "$name\[$i\]"
    }
    return $result
}

set outer {}
set inner {}
foreach port $ports {
    lassign $port name size direction edge budget
    if {$size eq "RECORD"} {
        set size [expr {16 * $containers}]
    }
    foreach bit [bits $name $size] {
        lappend $edge [list $bit $direction]
    }
}

# north-row view: pg_ and scan on the outer edge (north), the rest on the
# inner edge, on M5 tracks with 1 um kept free at both corners
set track_offset 0.012
set track_pitch 0.048
set pin_width 0.024
set pin_depth 0.192
set corner 1.0

proc spread {pins width} {
    global track_offset track_pitch corner
    set first [expr {int(ceil(($corner - $track_offset) / $track_pitch))}]
    set last [expr {int(floor(($width - $corner - $track_offset) / $track_pitch))}]
    set count [llength $pins]
    if {$count > $last - $first + 1} {
        error "[llength $pins] pins do not fit on [expr {$last - $first + 1}] M5 tracks"
    }
    set step [expr {double($last - $first) / max(1, $count - 1)}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set track [expr {$first + int(round($i * $step))}]
        lappend result [expr {$track_offset + $track * $track_pitch}]
    }
    return $result
}

file mkdir $out_dir
set lef [open [file join $out_dir rse_slice.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rse_slice"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN rse_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

foreach {edge y0 y1} [list outer [expr {$height - $pin_depth}] $height inner 0.0 $pin_depth] {
    set pins [set $edge]
    foreach pin $pins x [spread $pins $width] {
        lassign $pin name direction
        set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
        puts $lef "  PIN $name"
        puts $lef "    DIRECTION [string toupper $direction] ;"
        puts $lef "    USE $use ;"
        puts $lef "    PORT"
        puts $lef "      LAYER M5 ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
            [expr {$x - $pin_width / 2}] $y0 [expr {$x + $pin_width / 2}] $y1]
        puts $lef "    END"
        puts $lef "  END $name"
    }
}

# supply pins: horizontal M6 straps as the slice grid ends them
set strap_width 0.288
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 2.7 VSS GROUND 5.4} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    for {set y $offset} {$y + $strap_width < $height - 1.0} {set y [expr {$y + $strap_pitch}]} {
        puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" \
            [expr {$y - $strap_width / 2}] $width [expr {$y + $strap_width / 2}]]
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0.000 0.300 %.3f %.3f ;" $width [expr {$height - 0.300}]]
}
puts $lef "  END"
puts $lef "END rse_slice\nEND LIBRARY"
close $lef

# budget model, against the slice's own constraints: an input must arrive
# within its budget after the clock edge, so its setup is the period less the
# uncertainty and the budget; an output is valid that long after the edge,
# and its arc is divided by the late derate that the top applies again
set uncertainty 30.0
set late_derate 1.05
set lib [open [file join $out_dir rse_slice.lib] w]
puts $lib "library (rse_slice_budget) \{"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ps\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1mA\";"
puts $lib "  capacitive_load_unit (1,ff);"
puts $lib "  leakage_power_unit : \"1pW\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  nom_process : 1;\n  nom_temperature : 100;\n  nom_voltage : 0.63;"
puts $lib "  operating_conditions (slow) \{\n    process : 1;\n    temperature : 100;\n    voltage : 0.63;\n  \}"
puts $lib "  default_operating_conditions : slow;"
puts $lib "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;"
puts $lib "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;"
puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
puts $lib "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;"
set widths {}
foreach port $ports {
    set size [lindex $port 1]
    if {$size eq "RECORD"} {
        set size [expr {16 * $containers}]
    }
    if {$size > 1 && $size ni $widths} {
        lappend widths $size
    }
}
foreach size $widths {
    puts $lib "  type (bus_$size) \{"
    puts $lib "    base_type : array;\n    data_type : bit;\n    bit_width : $size;"
    puts $lib "    bit_from : [expr {$size - 1}];\n    bit_to : 0;\n    downto : true;\n  \}"
}
puts $lib "  cell (rse_slice) \{"
set area [format %.1f [expr {$width * $height}]]
puts $lib "    area : $area;"
puts $lib "    interface_timing : true;"
puts $lib "    pg_pin (VDD) \{\n      voltage_name : VDD;\n      pg_type : primary_power;\n    \}"
puts $lib "    pg_pin (VSS) \{\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    \}"
foreach port $ports {
    lassign $port name size direction edge budget
    if {$size eq "RECORD"} {
        set size [expr {16 * $containers}]
    }
    if {$size > 1} {
        puts $lib "    bus ($name) \{"
        puts $lib "      bus_type : bus_$size;"
    } else {
        puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    if {$name eq "clk"} {
        puts $lib "      clock : true;\n      capacitance : 2.0;\n    \}"
        continue
    }
    if {$direction eq "input"} {
        puts $lib "      capacitance : 1.0;"
    } else {
        puts $lib "      max_capacitance : 60.0;"
    }
    if {$budget > 0} {
        set internal [expr {$period - $uncertainty - $budget}]
        if {$direction eq "output"} {
            set internal [expr {$internal / $late_derate}]
        }
        set internal [format %.1f $internal]
        puts $lib "      timing () \{"
        puts $lib "        related_pin : \"clk\";"
        if {$direction eq "input"} {
            puts $lib "        timing_type : setup_rising;"
            puts $lib "        rise_constraint (scalar) \{ values (\"$internal\"); \}"
            puts $lib "        fall_constraint (scalar) \{ values (\"$internal\"); \}"
        } else {
            puts $lib "        timing_type : rising_edge;"
            puts $lib "        cell_rise (scalar) \{ values (\"$internal\"); \}"
            puts $lib "        cell_fall (scalar) \{ values (\"$internal\"); \}"
            puts $lib "        rise_transition (scalar) \{ values (\"20.0\"); \}"
            puts $lib "        fall_transition (scalar) \{ values (\"20.0\"); \}"
        }
        puts $lib "      \}"
    }
    puts $lib "    \}"
}
puts $lib "  \}\n\}"
close $lib

puts "slice views: [format %.3f $width] x [format %.3f $height] um,\
    [llength $outer] outer and [llength $inner] inner pins"
