# floorplan and scan targets of the slice, in its own frame (outer edge north)

# standard cells over the core outside macros and halos, in percent, once
# placed: 62 at the floorplan, plus what port buffers and repair add
set target(utilization_pct) {60.0 70.0}

set target(halo_um) {1.0 1.0}
set target(macros) {
  u_header0 MY
  u_header1 R0
  u_header2 MY
  u_header3 R0
  u_ctx_data0 R0
  u_ctx_data1 R0
  u_ctx_check R0
  u_ctx_data2 R0
  u_ctx_data3 R0
}

set target(pin_sides) {
  north {pg_* scan_in* scan_out*}
  south {bc_* cfg_* clk rst_n scan_en}
}
set target(pin_layers) {M3 M5}
set target(supply_pin_layer) M6

set target(scan_chains) 8
set target(scan_enable) scan_en
set target(scan_first_stage) {(^|[./])(u_\w*sync\w*)[./]stage1\y}

set target(top_routing_layer) M6
