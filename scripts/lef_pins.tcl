set design $::env(LEF_PINS_DESIGN)
set report $::env(LEF_PINS_REPORT)
source $::env(LEF_PINS_TARGETS)
read_lef $::env(LEF_PINS_TECH)
read_lef $::env(LEF_PINS_LEF)

set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  puts "lef_pins: FAIL $::env(LEF_PINS_LEF) holds no macro $design"
  exit 1
}
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set width [expr { [$master getWidth] / $dbu }]
set height [expr { [$master getHeight] / $dbu }]

set failures {}
set counts {}
set supply {}
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set edges {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" } {
        continue
      }
      lappend layers [$layer getName]
      set x0 [expr { [$box xMin] / $dbu }]
      set y0 [expr { [$box yMin] / $dbu }]
      set x1 [expr { [$box xMax] / $dbu }]
      set y1 [expr { [$box yMax] / $dbu }]
      if { abs($x0) < 1e-3 } { lappend edges west }
      if { abs($x1 - $width) < 1e-3 } { lappend edges east }
      if { abs($y0) < 1e-3 } { lappend edges south }
      if { abs($y1 - $height) < 1e-3 } { lappend edges north }
    }
  }
  set layers [lsort -unique $layers]
  if { [$mterm getSigType] in {POWER GROUND} } {
    dict lappend supply $name {*}$layers
    if { $layers ne [list $target(supply_pin_layer)] } {
      lappend failures "$name on $layers, not on $target(supply_pin_layer)"
    }
    continue
  }
  incr signals
  set side ""
  foreach { edge patterns } $target(pin_sides) {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  set edges [lsort -unique $edges]
  if { $side eq "" } {
    lappend failures "$name matches no side of the targets"
  } elseif { $edges ne [list $side] } {
    lappend failures "$name on [expr { [llength $edges] ? [join $edges {, }] : {no edge} }], not on the $side edge"
  }
  foreach layer $layers {
    if { $layer ni $target(pin_layers) } {
      lappend failures "$name on $layer, not on $target(pin_layers)"
    }
  }
  foreach edge [expr { [llength $edges] ? $edges : {none} }] {
    foreach layer $layers {
      dict incr counts "$edge $layer"
    }
  }
}

set lines {}
lappend lines "Pins of $design in [file tail $::env(LEF_PINS_LEF)], [format %.3f $width] x [format %.3f $height] um"
lappend lines ""
lappend lines [format "%-8s %-6s %6s" edge layer pins]
foreach key [lsort [dict keys $counts]] {
  lappend lines [format "%-8s %-6s %6d" {*}$key [dict get $counts $key]]
}
lappend lines ""
lappend lines "signal pins: $signals"
dict for { name layers } $supply {
  lappend lines "supply $name: [lsort -unique $layers]"
}
lappend lines ""
foreach failure [lrange $failures 0 19] {
  lappend lines "off target: $failure"
}
lappend lines [expr { [llength $failures] ? "LEF PINS FAIL ([llength $failures] off target)" : "LEF PINS PASS" }]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr { [llength $failures] ? 1 : 0 }]
