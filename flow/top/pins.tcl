set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_top $::die_height
set slices [find_slices]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# slice pin that a top port reaches directly, or none
proc slice_pin {bterm slice} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $slice} {
            return $iterm
        }
    }
    return ""
}

# parser group and slice scan ports: on the slice's outer edge, right over the
# slice pin that each one feeds or is fed by
set outer_ports {}
set west_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^pg(\d)_} $name -> group]} {
        lappend outer_ports [list $bterm $group]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind bit] && $bit >= 9} {
        lappend outer_ports [list $bterm [expr {($bit - 9) / 8}]]
    } else {
        lappend west_ports $bterm
    }
}

# outer pins take the stock size of their layer: a 24 nm M3 pin broke the
# layer's width table, and 192 nm ones ran too close to the rail via stacks at
# the die edge once the router's wire to them was judged without the pin
set unmatched {}
foreach entry $outer_ports {
    lassign $entry bterm group
    set slice [lindex $slices $group]
    set iterm [slice_pin $bterm $slice]
    if {$iterm eq ""} {
        lappend unmatched [list $bterm $group]
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set y [expr {$group < 4 ? $die_top : 0.0}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
        -force_to_die_boundary
}

# ports that reach no slice pin directly (scan outputs behind a gate) go
# beside the slice's own scan pins at the east end of its outer edge
foreach entry $unmatched {
    lassign $entry bterm group
    set box [[lindex $slices $group] getBBox]
    set offset [expr {[lsearch -exact $unmatched $entry] % 16}]
    set x [expr {[microns [$box xMax]] - 1.5 - 0.096 * $offset}]
    set y [expr {$group < 4 ? $die_top : 0.0}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] \
        -force_to_die_boundary
}

# west edge: intake centred on the spine with the core clock, reset and scan
# enable in its middle, the register port and its chain to the south, the
# top's own core chains to the north
proc port_order {bterms pattern} {
    set names [lsort -dictionary [lmap bterm $bterms {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }]]
    return $names
}

set intake [port_order $west_ports dp_*]
set half [expr {[llength $intake] / 2}]
set centre [concat [lrange $intake 0 [expr {$half - 1}]] {clk rst_n scan_en} \
    [lrange $intake $half end]]
set register_port [concat {reg_clk reg_rst_n scan_in[8] scan_out[8]} \
    [port_order $west_ports rp_*]]
set core_chains [lmap bit {0 1 2 3 4 5 6 7} {list scan_in\[$bit\] scan_out\[$bit\]}]
set core_chains [concat {*}$core_chains]

set pin_depth 0.192
set spine_centre [expr {($::spine_bottom + $::spine_top) / 2.0}]
set west_pitch 0.096
set west_groups [list \
    $register_port 30.0 \
    $centre [expr {$spine_centre - $west_pitch * [llength $centre] / 2.0}] \
    $core_chains [expr {$die_top - 30.0}]]

set placed_west 0
foreach {names start} $west_groups {
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            continue
        }
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
        set y [expr {$start + $index * $west_pitch}]
        place_pin -pin_name $name -layer $layer -location [list 0.0 $y] \
            -pin_size [list $pin_depth $width] -force_to_die_boundary
        incr index
        incr placed_west
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins left unplaced: [lrange $unplaced 0 9]"
}

# edge tracks against pins, by layer
proc edge_of {box} {
    if {[$box xMin] <= 0} {
        return west
    } elseif {[$box yMin] <= 0} {
        return south
    } elseif {[$box yMax] >= [[[ord::get_db_block] getDieArea] yMax]} {
        return north
    }
    return east
}

set counts [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            dict incr counts "[edge_of $box] [[$box getTechLayer] getName]"
        }
    }
}

set report [open [file join $::env(REPORTS_DIR) 2_pins.rpt] w]
puts $report [format "%-6s %-6s %8s %8s" edge layer pins tracks]
foreach edge {north south west east} {
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            continue
        }
        if {$edge in {north south}} {
            if {[$layer getDirection] ne "VERTICAL"} continue
            set tracks [llength [$grid getGridX]]
        } else {
            if {[$layer getDirection] ne "HORIZONTAL"} continue
            set tracks [llength [$grid getGridY]]
        }
        set pins [expr {[dict exists $counts "$edge $layer_name"] ? [dict get $counts "$edge $layer_name"] : 0}]
        puts $report [format "%-6s %-6s %8d %8d" $edge $layer_name $pins $tracks]
    }
}

# per slice span on its outer edge
puts $report ""
puts $report [format "%-9s %-6s %8s %8s" slice layer pins tracks]
foreach slice $slices group {0 1 2 3 4 5 6 7} {
    set box [$slice getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach layer_name {M3 M5 M7} {
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        set tracks 0
        foreach x [$grid getGridX] {
            if {$x >= $x0 && $x <= $x1} {
                incr tracks
            }
        }
        set pins 0
        foreach entry $outer_ports {
            lassign $entry bterm pin_group
            if {$pin_group != $group} continue
            set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {[[$pin_box getTechLayer] getName] eq $layer_name} {
                incr pins
            }
        }
        puts $report [format "%-9s %-6s %8d %8d" [$slice getName] $layer_name $pins $tracks]
    }
}
close $report
puts "pins: [llength $outer_ports] over the slices, $placed_west on the west edge"
