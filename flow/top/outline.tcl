set ::west_strip 50.0
set ::east_strip 5.0
set ::outer_strip 5.0
set ::spine_height 60.0
set ::channel_width 10.0

# slice origins sit on the site grid (0.054) and on the M5 track grid (0.048),
# so that the slice pins fall on the top's tracks
set ::x_grid 0.432
set ::y_grid 0.270

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc find_slices {} {
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
            lappend slices [list $index $inst]
        }
    }
    if {[llength $slices] != 8} {
        error "expected 8 slice instances u_slice0..7, found [llength $slices]"
    }
    return [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
}

proc slice_master {} {
    return [[lindex [find_slices] 0] getMaster]
}

# die and slice positions from the slice outline
proc derive_outline {} {
    set master [slice_master]
    set ::slice_width [ord::dbu_to_microns [$master getWidth]]
    set ::slice_height [ord::dbu_to_microns [$master getHeight]]

    set ::slice_pitch [snap_down [expr {$::slice_width + $::channel_width}] $::x_grid]
    set ::channel [expr {$::slice_pitch - $::slice_width}]
    set first_x [snap_up $::west_strip $::x_grid]
    set ::die_width [snap_up [expr {$first_x + 3 * $::slice_pitch + $::slice_width + $::east_strip}] $::x_grid]

    set south_y [snap_up $::outer_strip $::y_grid]
    set north_y [snap_up [expr {$south_y + $::slice_height + $::spine_height}] $::y_grid]
    set ::die_height [snap_up [expr {$north_y + $::slice_height + $::outer_strip}] $::y_grid]
    set ::spine_bottom [expr {$south_y + $::slice_height}]
    set ::spine_top $north_y

    # slice g: north row R0 for 0..3, south row MX for 4..7, each row west to east
    set ::slice_place {}
    for {set g 0} {$g < 8} {incr g} {
        set column [expr {$g % 4}]
        set x [expr {$first_x + $column * $::slice_pitch}]
        if {$g < 4} {
            lappend ::slice_place [list $x $north_y R0]
        } else {
            lappend ::slice_place [list $x $south_y MX]
        }
    }
}
