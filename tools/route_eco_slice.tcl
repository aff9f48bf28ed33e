# post-route hold repair of the slice on laypnr, run as the detailed route's
# last step, on extracted parasitics; setup stays as the route gives it
set extraction [list -ext_model_file $::env(RCX_RULES)]
set ::clock_tree_built 1
source $::env(SLICE_MODES_TCL)
extract_parasitics -for_timing {*}$extraction
set_dont_use $::env(DONT_USE_CELLS)

# 4 ps in hand on the flow's extraction, which read a scan hop 0.7 ps better
# than sign-off's at FF
repair_routed_timing -rounds 2 -hold_margin 4 \
  -extract_args $extraction \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
