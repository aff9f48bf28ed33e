source [file join [file dirname [info script]] outline.tcl]
derive_outline

# rows in the channels between slices would be too short to hold a tap, so
# the halo takes half a channel on each side and the channels stay free of
# top cells
set halo_x [expr {$::channel / 2.0}]
set halo_y 0.54

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y \
    -row_min_width 14
