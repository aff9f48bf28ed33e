# stages rerun when the hash of their inputs changes, not their dates

BUILD ?= build
SLICE_NETLIST ?= $(BUILD)/synth/rse_slice/synth.v
CONSTRAINTS ?= constraints
SLICE_SDC ?= $(CONSTRAINTS)/rse_slice.sdc
SLICE_DONT_USE_FILE ?= $(BUILD)/cells/dont_use.txt
SLICE_BUILD := $(BUILD)/slice
SLICE_CONFIG ?= flow/slice/config.mk
SLICE_CONFIG_FILES ?= $(SLICE_CONFIG)
SLICE_REPORT_SCRIPT ?= flow/slice/report_place.tcl
SLICE_GRADE_INPUTS ?=
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/rse_slice/base
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_THREADS ?= 4
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_TOOL := $(LAYPNR)
FLOW_HOME ?= /opt/orfs/flow

# approved cell list, or its patterns until the list is written; flops
# without a scan twin are barred as well
SLICE_DONT_USE = $(if $(wildcard $(SLICE_DONT_USE_FILE)),$(shell cat $(SLICE_DONT_USE_FILE)),*xp*_ASAP7* AO*3*_ASAP7* OA*3*_ASAP7*) DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# -j1: the flow's make runs the steps of one call in the order given, also
# under make -j, since its steps name no order among themselves
SLICE_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(SLICE_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
  SDC_FILE=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_SYNTH_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG_FILES) tools/layout_slice.mk $(wildcard $(SLICE_DONT_USE_FILE)) \
  $(SLICE_GRADE_INPUTS)
SLICE_FLOORPLAN_INPUTS = flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/macros.tcl \
  flow/slice/taps.tcl flow/slice/grid.tcl flow/slice/route_layers.tcl scripts/scan_swap.tcl
SLICE_PLACE_INPUTS = flow/slice/place.tcl scripts/scan_stitch.tcl
SLICE_REPORT_INPUTS = $(SLICE_REPORT_SCRIPT) $(CONSTRAINTS)/rse_slice.func.sdc
SLICE_CTS_INPUTS = flow/slice/clock.tcl flow/slice/clock_repair.tcl flow/slice/modes.tcl \
  $(CONSTRAINTS)/rse_slice.func.sdc $(CONSTRAINTS)/rse_slice.shift.sdc
SLICE_GRT_INPUTS = flow/slice/route_repair.tcl
SLICE_ROUTE_INPUTS =
SLICE_FINAL_INPUTS = flow/slice/report_final.tcl
SLICE_VIEWS_INPUTS = flow/views.tcl
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_VIEWS := $(SLICE_BUILD)/views

# a stamp holds the hash of its stage's inputs and of the stage before it,
# and is rewritten only when that hash changes
define slice_stamp
	@mkdir -p $(SLICE_STAMPS)
	@{ $(if $(2),sha256sum $(2) | cut -d' ' -f1;) $(if $(3),cat $(3);) } | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-image slice-check slice-check-fault \
  slice-cts slice-grt slice-route slice-final slice-views slice-clean FORCE

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-report: $(SLICE_BUILD)/rse_slice_placed.def
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_FINAL)/rse_slice.gds
slice-views: $(SLICE_VIEWS)/rse_slice.lef

$(SLICE_STAMPS)/synth: $(SLICE_NETLIST) $(SLICE_SDC) FORCE
	$(call slice_stamp,$@,$(SLICE_SYNTH_INPUTS))

$(SLICE_STAMPS)/floorplan: $(SLICE_STAMPS)/synth FORCE
	$(call slice_stamp,$@,$(SLICE_FLOORPLAN_INPUTS),$<)

$(SLICE_STAMPS)/place: $(SLICE_STAMPS)/floorplan FORCE
	$(call slice_stamp,$@,$(SLICE_PLACE_INPUTS),$<)

$(SLICE_STAMPS)/report: $(SLICE_STAMPS)/place FORCE
	$(call slice_stamp,$@,$(SLICE_REPORT_INPUTS),$<)

$(SLICE_STAMPS)/cts: $(SLICE_STAMPS)/place FORCE
	$(call slice_stamp,$@,$(SLICE_CTS_INPUTS),$<)

$(SLICE_STAMPS)/grt: $(SLICE_STAMPS)/cts FORCE
	$(call slice_stamp,$@,$(SLICE_GRT_INPUTS),$<)

$(SLICE_STAMPS)/route: $(SLICE_STAMPS)/grt FORCE
	$(call slice_stamp,$@,$(SLICE_ROUTE_INPUTS),$<)

$(SLICE_STAMPS)/final: $(SLICE_STAMPS)/route FORCE
	$(call slice_stamp,$@,$(SLICE_FINAL_INPUTS),$<)

$(SLICE_STAMPS)/views: $(SLICE_STAMPS)/final FORCE
	$(call slice_stamp,$@,$(SLICE_VIEWS_INPUTS),$<)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan | $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place | $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts | $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) do-cts

# judge overflow and timing here before the detailed route is started
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/grt | $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_FLOW) do-grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/route | $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final timing at both corners, then the merged GDS
$(SLICE_FINAL)/rse_slice.gds: $(SLICE_STAMPS)/final | $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) do-final
	$(SLICE_FLOW) do-gds
	@mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/rse_slice.def
	cp $(SLICE_RESULTS)/6_final.gds $@

# abstract, netlist, and a timing model and parasitics for each corner, each
# corner in a session of its own
$(SLICE_VIEWS)/rse_slice.lef: $(SLICE_STAMPS)/views | $(SLICE_FINAL)/rse_slice.gds
	@mkdir -p $(SLICE_VIEWS)
	for corner in SS TT FF; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_slice VIEW_SDC=$(abspath $(SLICE_SDC)) \
	    VIEWS_DIR=$(abspath $(SLICE_VIEWS)) || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/rse_slice.v

# slow-corner timing of the placed slice, and its DEF for the early sign-off run
$(SLICE_BUILD)/rse_slice_placed.def: $(SLICE_STAMPS)/report | $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath $(SLICE_REPORT_SCRIPT)) RUN_LOG_NAME_STEM=3_report \
	  PLACED_DEF=$(abspath $@)

# layout picture; openroad draws it, since the router draws none
slice-image: $(SLICE_BUILD)/rse_slice_placed.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/slice/image.tcl
	@mkdir -p doc/images
	python3 flow/slice/image_palette.py $(SLICE_BUILD)/rse_slice_placed.ppm doc/images/rse_slice_placed.png

SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x32.lef fakeram7_64x256.lef)

SLICE_CHECK = CHECK_DESIGN=$(SLICE_BUILD)/rse_slice_placed.def CHECK_LEFS='$(SLICE_LEFS)' \
  CHECK_CONFIG='$(SLICE_CONFIG_FILES)' $(LAYPNR) -no_init -exit scripts/check_floorplan.tcl

slice-check: $(SLICE_BUILD)/rse_slice_placed.def
	CHECK_TARGETS=flow/slice/targets.tcl $(SLICE_CHECK)

# the check must refuse targets that expect the first header macro unflipped
slice-check-fault: $(SLICE_BUILD)/rse_slice_placed.def
	@if CHECK_TARGETS=tests/cases/floorplan_flipped_header.tcl $(SLICE_CHECK) > $(SLICE_BUILD)/check_fault.log 2>&1; then \
	  echo "slice-check-fault: the flipped header was accepted"; exit 1; fi
	@grep "FAIL macro u_header0: MY, expected R0" $(SLICE_BUILD)/check_fault.log
	@grep -q "check_floorplan: 1 failed" $(SLICE_BUILD)/check_fault.log || \
	  { echo "slice-check-fault: other checks failed too"; cat $(SLICE_BUILD)/check_fault.log; exit 1; }
	@echo "slice-check-fault: refused as expected"

slice-clean:
	rm -rf $(SLICE_BUILD)/results $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports $(SLICE_BUILD)/objects $(SLICE_STAMPS) \
	  $(SLICE_FINAL) $(SLICE_VIEWS)
