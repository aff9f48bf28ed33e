# post-route repair of the top on laypnr, run as the detailed route's last
# step, on extracted parasitics
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# the port budgets count from the mean arrival on the routed tree, at each
# corner in a mode of its own (flow/top/modes.tcl)
set extraction [list -ext_model_file $::env(RCX_RULES)]
source $::env(TOP_MODES_TCL)
define_corner_modes
extract_parasitics -for_timing {*}$extraction
read_corner_constraints
set_dont_use $::env(DONT_USE_CELLS)

# a repeater halfway between the driver and each load pin near or over the
# slew limit, which then drives that pin alone. These are spine hops of 110
# to 125 um that the router took round the crowded spine (335 to 370 ps
# against 320 in run 13), and a scan enable branch of 190 um (462 ps in
# routed run 17), which the repair below leaves, since any other cell near
# them costs more than it gains
# pins within 5% of the limit count too, since the repair's own rounds
# move them (u_spine.east_header[940] rose to 322 ps in run 15)
set slew_report $::env(REPORTS_DIR)/5_route_slew.rpt
set_max_transition 304 [current_design]
report_check_types -max_slew -violators > $slew_report
set_max_transition 320 [current_design]
set channel [open $slew_report]
set report [read $channel]
close $channel
set over {}
foreach line [split $report \n] {
  if { [regexp {^(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> instance pin] } {
    lappend over $instance $pin
  }
}
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set changed {}
global_route -start_incremental
foreach { instance pin } $over {
  set inst [$block findInst $instance]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set load [$inst findITerm $pin]
  set net [$load getNet]
  set drivers [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
  if { [llength $drivers] != 1 } {
    continue
  }
  set from [lrange [[lindex $drivers 0] getAvgXY] 1 2]
  set to [lrange [$load getAvgXY] 1 2]
  set name slew_repeater_[llength $changed]
  set buffer [odb::dbInst_create $block $repeater $name]
  set wire [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $wire
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire
  $buffer setLocation [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }] [expr { ([lindex $from 1] + [lindex $to 1]) / 2 }]
  $buffer setPlacementStatus PLACED
  # a second pin over the limit on one net finds its wires gone already
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net $wire
  puts "slew: $name halfway on [$net getName] to $instance/$pin"
}
# only the new repeaters may move: the routed cells are held in place
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match slew_repeater_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
if { [llength $changed] } {
  detailed_route {*}$::all_args
}

# slew, capacitance and hold repair, routed and extracted again after each
# round. A round may give setup slack for limits down to ROUTE_SETUP_MARGIN
# (0 unless set); the repair's own parasitics read 5 ps better than the
# final extraction on the grade's spine, where a round that left 0.3 ps
# ended at -4.7 ps
set setup_margin {}
if { [info exists ::env(ROUTE_SETUP_MARGIN)] } {
  set setup_margin [list -setup_margin $::env(ROUTE_SETUP_MARGIN)]
}
extract_parasitics -for_timing {*}$extraction
repair_routed_timing -rounds 3 {*}$setup_margin -hold_margin 5 \
  -extract_args $extraction \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
