# the stock floorplan step repairs timing without the barred cells set
set_dont_use $::env(DONT_USE_CELLS)

# outline from the netlist: standard cells at their scan-flop area over the
# utilization target, plus every macro with its halo, at the plan's aspect
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# area of a flop once the scan swap has replaced it
proc scan_twin_area { master } {
  set db [ord::get_db]
  set name [$master getName]
  if { [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt] } {
    return [master_area [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]]
  }
  if { [regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $name -> edge vt] } {
    return [expr { [master_area [$db findMaster SDF${edge}x4_ASAP7_75t_$vt]] \
                 + [master_area [$db findMaster INVx1_ASAP7_75t_$vt]] }]
  }
  return [master_area $master]
}

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_halo_area 0.0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  if { [$master getType] == "BLOCK" } {
    incr macros
    set macro_area [expr { $macro_area + $width * $height }]
    set macro_halo_area [expr { $macro_halo_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y) }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $width * $height }]
    set scan_area [expr { $scan_area + [scan_twin_area $master] }]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr { $scan_area / $utilization + $macro_halo_area }]
set core_width [expr { ceil(sqrt($core_area / $aspect) / $site_width) * $site_width }]
set core_height [expr { ceil($core_width * $aspect / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

puts "outline: $cells cells of [format %.1f $cell_area] um2, [format %.1f $scan_area] um2 once scan flops are in"
puts "outline: $macros macros of [format %.1f $macro_area] um2, [format %.1f $macro_halo_area] um2 with halos of $halo_x x $halo_y um"
puts "outline: [format %.1f $scan_area] / $utilization + [format %.1f $macro_halo_area] = [format %.1f $core_area] um2"
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um at aspect $aspect,\
  die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "outline: utilization outside macros and halos\
  [format %.1f [expr { 100.0 * $scan_area / ($core_width * $core_height - $macro_halo_area) }]]%"

# the flow takes the outline as explicit areas
unset ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]"
