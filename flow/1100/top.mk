include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

# the grade's slice and constraints
export ADDITIONAL_GDS = $(abspath $(TOP_VIEWS)/../../slice/final/rse_slice.gds)
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/1100/rse_top.func.sdc

# the post-route repair keeps 15 ps of setup when it trades slack for slew
# limits: on grade-5 its last round took the spine's launch to mid-spine
# segments from +56.9 to +0.3 ps, and the final extraction read -4.7 ps
export ROUTE_SETUP_MARGIN = 15
