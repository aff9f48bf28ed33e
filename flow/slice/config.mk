SLICE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

export DESIGN_NAME = rse_slice
export DESIGN_NICKNAME = rse_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/rse_slice/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rse_slice.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# corners: repair sees setup at SS and hold at FF too; the srams have one
# typical view, which serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# memories
SRAMS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# floorplan: utilization counts cells over the core outside macros and their halos
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.705
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)macros.tcl
export TAPCELL_TCL = $(SLICE_DIR)taps.tcl
export PDN_TCL = $(SLICE_DIR)grid.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)place.tcl
export SLICE_SCAN_STITCH_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl

# clock tree: LVT buffers only, so that the tree keeps its polarity and the
# ungated part can be traced through buffers alone
export PRE_CTS_TCL = $(SLICE_DIR)clock.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)clock_repair.tcl

# from the tree on, the flow times both modes of sign-off, each from its own
# constraints. Up to the tree it reads the shared constraints, in which
# scan_en is free, so that the design repair buffers the scan enable
export SLICE_MODES = func $(PROJECT_DIR)/constraints/rse_slice.func.sdc \
  shift $(PROJECT_DIR)/constraints/rse_slice.shift.sdc

# repair after the tree and at global route
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# routing layers: signals up to M6, so that the top's M7 straps can join the M6 supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# routing and final reports
export FASTROUTE_TCL = $(SLICE_DIR)route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)route_repair.tcl
export POST_FINAL_REPORT_TCL = $(SLICE_DIR)report_final.tcl
