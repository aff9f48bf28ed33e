# the stock floorplan step repairs timing without the barred cells set
set_dont_use $::env(DONT_USE_CELLS)

# the outline of the release slice, which the top's floorplan and the
# drop-in keep; the grade's netlist is a little larger, so the outline is
# given rather than derived from the cell area
set margin $::env(CORE_MARGIN)
set die_width 184.302
set die_height 130.680
unset ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]"
puts "outline: die $die_width x $die_height um, core inside a margin of $margin um"
