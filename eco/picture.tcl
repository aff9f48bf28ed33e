foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells in the highlight colour over the slice's cells and macros,
# and a close view of the region that holds them
set block [ord::get_db_block]
set cells eco_*
if { [info exists ::env(PICTURE_CELLS)] } {
  set cells $::env(PICTURE_CELLS)
}
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
foreach inst [$block getInsts] {
  if { ![string match $cells [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr { min($x_min, [$box xMin]) }]
  set y_min [expr { min($y_min, [$box yMin]) }]
  set x_max [expr { max($x_max, [$box xMax]) }]
  set y_max [expr { max($y_max, [$box yMax]) }]
}
set units [$block getDbUnitsPerMicron]
set margin [expr { 5 * $units }]
set area [list [expr { ($x_min - $margin) / double($units) }] [expr { ($y_min - $margin) / double($units) }] \
  [expr { ($x_max + $margin) / double($units) }] [expr { ($y_max + $margin) / double($units) }]]
puts "picture: ECO cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

set draw {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name $::cells -highlight 0
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_CLOSE_FILE)
}
gui::show $draw false
