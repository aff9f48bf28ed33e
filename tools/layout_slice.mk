# slice layout, netlist to placed database, on laypnr through the stock flow
# stages rerun when the hash of their inputs changes, not their dates

BUILD ?= build
SLICE_NETLIST ?= $(BUILD)/synth/rse_slice/synth.v
SLICE_SDC ?= constraints/rse_slice.sdc
SLICE_DONT_USE_FILE ?= $(BUILD)/cells/dont_use.txt
SLICE_BUILD := $(BUILD)/slice
SLICE_CONFIG := flow/slice/config.mk
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/rse_slice/base
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_THREADS := 4
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# approved cell list, or its patterns until the list is written; flops
# without a scan twin are barred as well
SLICE_DONT_USE = $(if $(wildcard $(SLICE_DONT_USE_FILE)),$(shell cat $(SLICE_DONT_USE_FILE)),*xp*_ASAP7* AO*3*_ASAP7* OA*3*_ASAP7*) DFFHQx4_ASAP7* DFFLQx4_ASAP7*

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(SLICE_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
  SDC_FILE=$(abspath $(SLICE_SDC)) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_SYNTH_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG) tools/layout_slice.mk $(wildcard $(SLICE_DONT_USE_FILE))
SLICE_FLOORPLAN_INPUTS = flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/macros.tcl \
  flow/slice/taps.tcl flow/slice/grid.tcl scripts/scan_swap.tcl
SLICE_PLACE_INPUTS = scripts/scan_stitch.tcl
SLICE_REPORT_INPUTS = flow/slice/report_place.tcl constraints/rse_slice.func.sdc

# a stamp holds the hash of its stage's inputs and of the stage before it,
# and is rewritten only when that hash changes
define slice_stamp
	@mkdir -p $(SLICE_STAMPS)
	@{ sha256sum $(2) | cut -d' ' -f1; $(if $(3),cat $(3);) } | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-image slice-check slice-check-fault \
  slice-clean FORCE

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-report: $(SLICE_BUILD)/rse_slice_placed.def

$(SLICE_STAMPS)/synth: $(SLICE_NETLIST) $(SLICE_SDC) FORCE
	$(call slice_stamp,$@,$(SLICE_SYNTH_INPUTS))

$(SLICE_STAMPS)/floorplan: $(SLICE_STAMPS)/synth FORCE
	$(call slice_stamp,$@,$(SLICE_FLOORPLAN_INPUTS),$<)

$(SLICE_STAMPS)/place: $(SLICE_STAMPS)/floorplan FORCE
	$(call slice_stamp,$@,$(SLICE_PLACE_INPUTS),$<)

$(SLICE_STAMPS)/report: $(SLICE_STAMPS)/place FORCE
	$(call slice_stamp,$@,$(SLICE_REPORT_INPUTS),$<)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan | $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place | $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) do-place

# slow-corner timing of the placed slice, and its DEF for the early sign-off run
$(SLICE_BUILD)/rse_slice_placed.def: $(SLICE_STAMPS)/report | $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/slice/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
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
  CHECK_CONFIG=$(SLICE_CONFIG) $(LAYPNR) -no_init -exit scripts/check_floorplan.tcl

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
	rm -rf $(SLICE_BUILD)/results $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports $(SLICE_BUILD)/objects $(SLICE_STAMPS)
