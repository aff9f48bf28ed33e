source [file join [file dirname [info script]] outline.tcl]
derive_outline

# launch and mid-spine registers are placed bit by bit at the x of the slice
# pin that each one drives (slice 0 for launch, slice 2 for mid-spine), in a
# band of rows at the middle of the spine. Every broadcast bit then drops
# straight into the slices of its own column and runs east one slice pitch;
# left to the placer, each bank packed at the end nearest its inputs, and the
# spine overflowed there. The registers stay fixed through global placement
# only. They are placed after the taps, around them.

set ::block [ord::get_db_block]
set ::site_width [ord::dbu_to_microns [[[lindex [$::block getRows] 0] getSite] getWidth]]
set ::row_height [ord::dbu_to_microns [[[lindex [$::block getRows] 0] getSite] getHeight]]
set ::band_rows 40
set ::row_orient [dict create]
foreach row [$::block getRows] {
    dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# taps and end caps already in the spine rows, by row origin
set ::occupied [dict create]
foreach inst [$::block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] \
        [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

proc clear_of_taps {x width y} {
    set key [ord::microns_to_dbu $y]
    if {![dict exists $::occupied $key]} {
        return $x
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $::occupied $key] {
            lassign $span left right
            if {$x < $right - 1e-6 && $x + $width > $left + 1e-6} {
                set x $right
                set moved 1
            }
        }
    }
    return $x
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# x of the pin on the given slice that the register reaches through at most
# two inverters or buffers
proc pin_x {inst slice} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {$cell eq $slice} {
                    set box [$iterm getBBox]
                    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                }
                if {[$iterm isInputSignal] && ![is_register $cell] && ![[$cell getMaster] isBlock]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

proc place_bank {pattern slice} {
    set block $::block
    set site_width $::site_width
    set row_height $::row_height
    set band_rows $::band_rows
    set bank {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [is_register $inst]} {
            set x [pin_x $inst $slice]
            if {$x ne ""} {
                lappend bank [list $x $inst]
            }
        }
    }
    set centre [expr {($::spine_bottom + $::spine_top) / 2.0}]
    set first_row [expr {int(($centre - $band_rows * $row_height / 2.0) / $row_height)}]
    set row_end [lrepeat $band_rows 0.0]

    # each register to the row of the band where it lands closest to its pin
    foreach entry [lsort -real -index 0 $bank] {
        lassign $entry x inst
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set best_row 0
        set best_x 1e9
        for {set row 0} {$row < $band_rows} {incr row} {
            set start [expr {max($x - $width / 2.0, [lindex $row_end $row])}]
            set start [expr {ceil($start / $site_width - 1e-6) * $site_width}]
            set start [clear_of_taps $start $width [expr {($first_row + $row) * $row_height}]]
            if {$start < $best_x - 1e-6} {
                set best_x $start
                set best_row $row
            }
        }
        set site_x $best_x
        lset row_end $best_row [expr {$site_x + $width}]
        set y [expr {($first_row + $best_row) * $row_height}]
        $inst setOrient [dict get $::row_orient [ord::microns_to_dbu $y]]
        $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
    }
    puts [format "spine: %d registers of %s placed at the pins of %s" \
        [llength $bank] $pattern [$slice getName]]
    return [llength $bank]
}

set slices [find_slices]
if {[place_bank {^u_dispatch\.launch_} [lindex $slices 0]] == 0 ||
    [place_bank {^u_spine\.east_} [lindex $slices 2]] == 0} {
    error "no spine registers found at their slice pins"
}
