FLOW_TOP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_TOP)/../..)
TOP_VIEWS ?= $(PROJECT_ROOT)/build/top/views

export DESIGN_NAME = rse_top
export DESIGN_NICKNAME = rse_top
export PLATFORM = asap7

# libraries: slow corner, three thresholds, slice views
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(TOP_VIEWS)/rse_slice.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/rse_slice_slow.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/slice/final/rse_slice.gds

# corners: setup at SS and hold at FF, each with the slice's model of it; the
# flow's own steps run SS alone, and the hooks add FF from the tree on
export TOP_MODES_TCL = $(FLOW_TOP)/modes.tcl
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/rse_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/rse_slice_fast.lib

# floorplan: die from the slice outline, slices and pins by script
export PRE_FLOORPLAN_TCL = $(FLOW_TOP)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl
export TAPCELL_TCL = $(FLOW_TOP)/tapcell.tcl
export PDN_TCL = $(FLOW_TOP)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TOP)/feed.tcl
export FASTROUTE_TCL = $(FLOW_TOP)/route_layers.tcl

# halo around the slices: the tap step cuts the rows, and the outer strips stay
# open for the port buffers
export MACRO_PLACE_HALO = 1.0 0.54
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

# routing layers: signals up to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement: the top's cells fill about 9% of the free rows, and at the stock
# density the gather crossbar packed tightly enough to overflow the spine
# above slice 0
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TOP)/spine.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_TOP)/ports.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/release.tcl
export TOP_SCAN_STITCH_TCL = $(PROJECT_ROOT)/scripts/scan_stitch_top.tcl
export PRE_RESIZE_TCL = $(FLOW_TOP)/resize.tcl

# the repair keeps 30% of the slew limit in hand: the repeaters that it spaced
# 105 to 130 um apart along the spine on placement estimates came out up to
# 33% over the limit once routed
export SLEW_MARGIN = 30
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_TOP)/repair.tcl

# clock tree: LVT buffers, balanced against the slices' own latency from their
# timing models; setup and hold are repaired after it, once the constraints
# are read again with the tree in place
export PRE_CTS_TCL = $(FLOW_TOP)/clock.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_TOP)/clock_repair.tcl
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/rse_top.func.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# global and detailed routing; the layer settings are given again, since
# only the floorplan step reads FASTROUTE_TCL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TOP)/route_repair.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_TOP)/report_final.tcl
