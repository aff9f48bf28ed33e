source [file join [file dirname [info script]] outline.tcl]
derive_outline

foreach inst [find_slices] place $::slice_place {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus "FIRM"
    set box [$inst getBBox]
    puts [format "slice %s: %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

source [file join [file dirname [info script]] pins.tcl]
