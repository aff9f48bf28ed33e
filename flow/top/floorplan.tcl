source [file join [file dirname [info script]] outline.tcl]
derive_outline

# the floorplan step already resizes cells, so the approved list must hold
# before it does
set_dont_use $::env(DONT_USE_CELLS)

# the core is the whole die: the outer strips hold the port buffers right up
# to the pins on the die edge
set ::env(DIE_AREA) [list 0 0 $::die_width $::die_height]
set ::env(CORE_AREA) [list 0 0 $::die_width $::die_height]

puts [format "outline: slice %.3f x %.3f, die %.3f x %.3f (%.2f:1)" \
    $::slice_width $::slice_height $::die_width $::die_height \
    [expr {$::die_width / $::die_height}]]
puts [format "outline: west strip %.3f, channels %.3f, spine %.3f, outer strips %.3f" \
    [lindex $::slice_place 0 0] $::channel [expr {$::spine_top - $::spine_bottom}] \
    [lindex $::slice_place 4 1]]
