# floorplan and scan targets of the top

# top cells over the core outside the slices and their halos, in percent, once
# placed: the die is set by the slices, so the top's own cells fill little of it
set target(utilization_pct) {3.0 12.0}

set target(halo_um) {1.0 0.54}
set target(macros) {
  u_slice0 R0
  u_slice1 R0
  u_slice2 R0
  u_slice3 R0
  u_slice4 MX
  u_slice5 MX
  u_slice6 MX
  u_slice7 MX
}

# slice g's parser group ports and its pass-through chains (bits 8g+9 to
# 8g+16) sit on the die edge over its outer edge
set north {pg0_* pg1_* pg2_* pg3_*}
set south {pg4_* pg5_* pg6_* pg7_*}
for {set bit 9} {$bit <= 72} {incr bit} {
  set side [expr { ($bit - 9) / 8 < 4 ? "north" : "south" }]
  lappend $side "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
}
set target(pin_sides) [list \
  west {dp_* rp_* clk rst_n reg_clk reg_rst_n scan_en scan_in* scan_out*} \
  north $north \
  south $south]
set target(pin_layers) {M3 M4 M5 M6}
set target(supply_pin_layer) M9

# the top's own chains: bits 7:0 on clk, bit 8 on reg_clk
set target(scan_chains) 9
set target(scan_chain_clocks) {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 reg_clk}
set target(scan_enable) scan_en
set target(scan_first_stage) {(^|[./])(u_\w*(sync|reset)\w*)[./]stage1\y}

set target(top_routing_layer) M7
