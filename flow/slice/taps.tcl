lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# the end caps are tap cells too, so that the short rows beside the macros
# are tapped at both ends
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
