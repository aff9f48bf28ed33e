# macro rows of the slice, north-row view (outer edge north):
#   outer band      return, rejoin, header output registers, arbiter
#   context store   D0 D1 C D2 D3, each with its pins west toward its own rejoin strip
#   header queue    H0 H1 | H2 H3, each pair facing a shared channel
#   inner band      landing, allocator, encoder, write buffer, configuration
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc find_macro { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK"
         && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# macro origins go on the site grid in x, and in y on a multiple of both the
# row height and the M4 track pitch, so that every M4 pin sits on a track
proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}
set x_step 0.054
set y_step 2.16

set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]

set headers {}
foreach index {0 1 2 3} {
  lappend headers [find_macro u_header$index]
}
set stores [list [find_macro u_ctx_data0] [find_macro u_ctx_data1] [find_macro u_ctx_check] \
                 [find_macro u_ctx_data2] [find_macro u_ctx_data3]]
lassign [size_of [lindex $headers 0]] header_width header_height
set store_height [lindex [size_of [lindex $stores 0]] 1]

# band heights: the inner band holds landing, allocator, profile array, side
# queue and registers, the outer band only output registers and the arbiter,
# so the inner band takes 60% of the height left by the macro rows
set band_height [expr { $core_height - $header_height - $store_height - 4 * $halo_y }]
set inner_height [expr { 0.6 * $band_height }]
set header_y [snap [expr { $core_ly + $inner_height + $halo_y }] $y_step]
set store_y [expr { $header_y + ceil(($header_height + 2 * $halo_y) / $y_step) * $y_step }]
if { $store_y + $store_height + $halo_y > $core_uy } {
  utl::error FLW 902 "macro rows do not fit in a core [format %.2f $core_height] um high"
}

# header queue: the two channels carry both macros' pins and their data,
# the centre gap none, so each channel is 1.5 times as wide as the centre gap
set header_free [expr { $core_width - 4 * $header_width - 2 * $halo_x }]
set header_gap [expr { 1.5 * $header_free / 4.0 }]
set header_x [list \
  [expr { $core_lx + $halo_x }] \
  [expr { $core_lx + $halo_x + $header_width + $header_gap }] \
  [expr { $core_ux - $halo_x - 2 * $header_width - $header_gap }] \
  [expr { $core_ux - $halo_x - $header_width }]]
set header_orientation {MY R0 MY R0}

# each channel must hold about five hold buffers for every input of the two
# macros that face it, at 60% density
set inputs 0
foreach mterm [[[lindex $headers 0] getMaster] getMTerms] {
  if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
    incr inputs
  }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr { double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu }]
set hold_width [expr { 2 * $inputs * 5 * $buffer_area / 0.6 / $header_height }]
puts [format "macro rows: hold buffers for 2 x %d inputs need channels of %.2f um" $inputs $hold_width]
if { $header_gap - 2 * $halo_x < $hold_width } {
  utl::error FLW 903 "header channels leave rows of [format %.2f [expr { $header_gap - 2 * $halo_x }]] um"
}

# the pin edge of each macro is moved by a few sites so that the global
# router's cell (0.57 um here) that holds its pins lies mostly outside the
# macro: with the cell mostly over the macro, its few tracks overflowed
set gcell 0.57
proc pin_edge_x { x width orientation step gcell } {
  set x [snap $x $step]
  for { set shift 0 } { $shift <= 10 } { incr shift } {
    foreach sign {1 -1} {
      set moved [expr { $x + $sign * $shift * $step }]
      if { $orientation == "MY" } {
        set offset [expr { fmod($moved + $width, $gcell) }]
        set fits [expr { $offset >= 0.05 && $offset <= 0.17 }]
      } else {
        set offset [expr { fmod($moved, $gcell) }]
        set fits [expr { $offset >= 0.40 && $offset <= 0.52 }]
      }
      if { $fits } {
        return $moved
      }
    }
  }
  return $x
}

foreach inst $headers x $header_x orientation $header_orientation {
  set x [pin_edge_x $x $header_width $orientation $x_step $gcell]
  place_macro -macro_name [$inst getName] -location [list $x $header_y] -orientation $orientation -exact
}

# context store: the last macro on the east halo, and the one before it just
# west of the east header channel, so that the header data that pass upright
# through that channel find a strip above it and not a macro; the other strips
# west of each macro are equal, which puts one over the west channel as well
set last [lindex $stores end]
set last_x [expr { $core_ux - $halo_x - [lindex [size_of $last] 0] }]
set east_channel_x [expr { double([[[lindex $headers 2] getBBox] xMax]) / $dbu }]
set before [lindex $stores end-1]
set before_x [expr { min($east_channel_x, $last_x - 2 * $halo_x) - [lindex [size_of $before] 0] }]
set west_total 0.0
foreach inst [lrange $stores 0 end-2] {
  set west_total [expr { $west_total + [lindex [size_of $inst] 0] }]
}
set strip [expr { ($before_x - $core_lx - $west_total) / ([llength $stores] - 1) }]
set store_x {}
set x $core_lx
foreach inst [lrange $stores 0 end-2] {
  set x [expr { $x + $strip }]
  lappend store_x $x
  set x [expr { $x + [lindex [size_of $inst] 0] }]
}
lappend store_x $before_x $last_x

foreach inst $stores x $store_x {
  set x [pin_edge_x $x [lindex [size_of $inst] 0] R0 $x_step $gcell]
  place_macro -macro_name [$inst getName] -location [list $x $store_y] -orientation R0 -exact
}

foreach inst [concat $headers $stores] {
  set box [$inst getBBox]
  puts [format "macro %-28s %-5s at %8.3f %8.3f  to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  $inst setPlacementStatus FIRM
}
puts [format "macro rows: inner band %.2f um, header channels %.2f um, store strips %.2f and %.2f um, outer band %.2f um" \
  [expr { $header_y - $halo_y - $core_ly }] [expr { $header_gap - 2 * $halo_x }] [expr { $strip - 2 * $halo_x }] \
  [expr { $last_x - $before_x - [lindex [size_of $before] 0] - 2 * $halo_x }] \
  [expr { $core_uy - $store_y - $store_height - $halo_y }]]

# the two header channels that macro pins face carry over a thousand pins
# each, most of them on their way to another band; cells are held to 40% there
# so that the pins can escape. The blockage stops 1 um short of the halos,
# where the rows' end caps stand
set channel_density 40
foreach pair {{0 1} {2 3}} {
  set west [[lindex $headers [lindex $pair 0]] getBBox]
  set east [[lindex $headers [lindex $pair 1]] getBBox]
  set inset [expr { round(($halo_x + 1.0) * $dbu) }]
  set blockage [odb::dbBlockage_create $block [expr { [$west xMax] + $inset }] [$west yMin] \
    [expr { [$east xMin] - $inset }] [$east yMax]]
  $blockage setMaxDensity $channel_density
}
