source [file join [file dirname [info script]] outline.tcl]
derive_outline

# rows in the channels between slices would be too short to hold a tap, so
# the halo takes half a channel on each side and the channels stay free of
# top cells; above and below a slice the grid's straps stop short of the
# slice's own M7 straps, so the first two rows there would miss their stacks
set halo_x [expr {$::channel / 2.0}]
set halo_y 1.08

# the rails on the north and south die edges lie half outside the die, where
# the grid can place no via stack, so the rows along them hold no cells
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        odb::dbRow_destroy $row
    }
}

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y \
    -row_min_width 14
