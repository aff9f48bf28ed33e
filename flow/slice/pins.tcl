set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc bus { name first last } {
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# vectors interleaved by 16-bit container, so that a container that passes
# through rejoin unchanged runs straight from its return pin to its output pin
set vectors {}
for { set container 0 } { $container < 32 } { incr container } {
  set low [expr { 16 * $container }]
  set high [expr { $low + 15 }]
  lappend vectors {*}[bus pg_return_vector $low $high] {*}[bus pg_rejoin_vector $low $high]
}
set north_control [concat [bus pg_slot_request 0 7] [bus pg_slot_grant 0 7] pg_header_valid \
  [bus pg_header_handle 0 7] [bus pg_header_port 0 2] pg_return_valid [bus pg_return_handle 0 7] \
  pg_rejoin_valid pg_rejoin_error]
set half [expr { [llength $vectors] / 2 }]
# outer edge, west to east
set north [concat [bus pg_header_data 0 511] [lrange $vectors 0 [expr { $half - 1 }]] $north_control \
  [lrange $vectors $half end] [bus pg_header_data 512 1023]]

# each chain's ports sit over the strip of flops that it threads
set chains 8
for { set chain [expr { $chains - 1 }] } { $chain >= 0 } { incr chain -1 } {
  set index [expr { int(($chain + 0.5) * [llength $north] / $chains) }]
  set north [linsert $north $index "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# inner edge, west to east
set south [concat [bus bc_header 0 511] [bus bc_record 0 127] bc_valid [bus bc_port 0 2] \
  [bus bc_profile 0 2] bc_ready cfg_valid cfg_write [bus cfg_addr 0 7] [bus cfg_wdata 0 31] \
  rst_n clk scan_en cfg_rvalid [bus cfg_rdata 0 31] [bus bc_record 128 255] [bus bc_header 512 1023]]

# every port is on exactly one edge
set listed [lsort [concat $north $south]]
set ports {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
if { $listed ne $ports } {
  set missing {}
  foreach port $ports {
    if { $port ni $listed } {
      lappend missing $port
    }
  }
  utl::error FLW 911 "pin lists and ports differ: [llength $listed] listed, [llength $ports] ports,\
    unlisted [lrange $missing 0 9]"
}

# slots on every second track of M3 and M5, away from the corners
set die [$block getDieArea]
set die_lx [expr { double([$die xMin]) / $dbu }]
set die_ux [expr { double([$die xMax]) / $dbu }]
set corner 2.0
set slots {}
foreach layer_name {M3 M5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set tracks [$grid getGridX]
  set available 0
  set index 0
  foreach track $tracks {
    set x [expr { double($track) / $dbu }]
    if { $x > $die_lx + $corner && $x < $die_ux - $corner } {
      incr available
      if { $index % 2 == 0 } {
        lappend slots [list $x $layer_name]
      }
      incr index
    }
  }
  set tracks_available($layer_name) $available
}
set slots [lsort -real -index 0 $slots]

proc place_edge { edge names slots available } {
  array set tracks_available $available
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set free [llength $slots]
  if { $count > $free } {
    utl::error FLW 912 "$edge edge: $count pins for $free slots"
  }
  if { $edge == "north" } {
    set y [expr { double([$die yMax]) / $dbu }]
  } else {
    set y [expr { double([$die yMin]) / $dbu }]
  }
  array set used {M3 0 M5 0}
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $slots [expr { int(($index + 0.5) * $free / $count) }]] x layer
    incr used($layer)
    place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts [format "pins %s: %d, M3 %d of %d tracks, M5 %d of %d tracks" $edge $count \
    $used(M3) $tracks_available(M3) $used(M5) $tracks_available(M5)]
}

place_edge north $north $slots [array get tracks_available]
place_edge south $south $slots [array get tracks_available]
