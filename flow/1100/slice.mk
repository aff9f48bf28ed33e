include $(dir $(lastword $(MAKEFILE_LIST)))../slice/config.mk
GRADE_DIR := $(PROJECT_DIR)/flow/1100

# both modes from the grade's constraints
export SLICE_MODES = func $(PROJECT_DIR)/constraints/1100/rse_slice.func.sdc \
  shift $(PROJECT_DIR)/constraints/1100/rse_slice.shift.sdc

# floorplan: the release slice's outline
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/slice_floorplan.tcl

# hold: the routed slice is repaired once more on its extraction, since the
# first routed grade left a scan hop between two gated branches 1.3 ps short
# at FF in sign-off (u_rejoin.vector2[188] to vector3[203]), and a margin of
# 10 ps from global routing on took hold buffering to 7.0% of cell area
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_eco_slice.tcl
export SLICE_MODES_TCL = $(PROJECT_DIR)/flow/slice/modes.tcl
