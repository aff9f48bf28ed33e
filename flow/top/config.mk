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
export ADDITIONAL_LIBS = $(TOP_VIEWS)/rse_slice.lib

# floorplan: die from the slice outline, slices and pins by script
export PRE_FLOORPLAN_TCL = $(FLOW_TOP)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl
export TAPCELL_TCL = $(FLOW_TOP)/tapcell.tcl
export PDN_TCL = $(FLOW_TOP)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TOP)/feed.tcl

# halo around the slices: the tap step cuts the rows, and the outer strips stay
# open for the port buffers
export MACRO_PLACE_HALO = 1.0 0.54
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

# routing layers: signals up to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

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
export PRE_RESIZE_TCL = $(FLOW_TOP)/resize.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_TOP)/repair.tcl
