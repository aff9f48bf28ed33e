include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

# the grade's slice and constraints
export ADDITIONAL_GDS = $(abspath $(TOP_VIEWS)/../../slice/final/rse_slice.gds)
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/1100/rse_top.func.sdc
