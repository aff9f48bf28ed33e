include $(dir $(lastword $(MAKEFILE_LIST)))../slice/config.mk
GRADE_DIR := $(PROJECT_DIR)/flow/1100

# both modes from the grade's constraints
export SLICE_MODES = func $(PROJECT_DIR)/constraints/1100/rse_slice.func.sdc \
  shift $(PROJECT_DIR)/constraints/1100/rse_slice.shift.sdc

# floorplan: the release slice's outline
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/slice_floorplan.tcl
