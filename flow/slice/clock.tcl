set block [ord::get_db_block]

# the tree is built against both modes, with ideal clocks
source [file join [file dirname [info script]] modes.tcl]

# clock wires are routed on M4 to M6, so the tree is built with their
# resistance in place of the platform's clock estimate, which is near M2's
set_wire_rc -clock -layers {M4 M5}

# the tree builder would give the srams a tree of their own, clocked well
# ahead of the flip-flops; their clock pins are taken off until the register
# tree stands, and are put back on it afterwards
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 941 "[$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] sram clock pins taken off the tree"
