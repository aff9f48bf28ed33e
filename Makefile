SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
CONSTRAINTS ?= constraints
export BUILD

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.v))
RTL_TOP := $(sort $(wildcard rtl/top/*.v))
RTL := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)
SIM_MODELS := $(sort $(wildcard sim/*.v))

# tools and flows
include tools/synthesis.mk
include tools/layout_slice.mk
include tools/layout_top.mk
include tools/simulation.mk
include tools/equivalence.mk

# the project's own checks
include tb/bench.mk
include scripts/cells.mk
include scripts/flow_check.mk
include scripts/checks.mk
include scripts/endpoints.mk
include model/model.mk
include eco/eco.mk
include tools/eco.mk
include flow/1100/grade.mk
include flow/1100/recover.mk
include eco/floor/floor.mk
include tools/floor.mk

.PHONY: help ci signoff signoff-slice signoff-top signoff-release-1.1 signoff-release-1.2 signoff-release-2.0 \
  signoff-release-2.1 handoff handoff-release-1.2 handoff-release-2.0 pictures

help:
	@echo "make bench        testbench, every run, in the open-source simulator"
	@echo "make ci           what CI runs on every landing"
	@echo "make signoff      release 2.2: release 2.1's layouts, the queue floor's ECO on the slice, sign-off and the project's checks"
	@echo "make handoff      GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of release 2.2 in build/handoff"
	@echo "make signoff-release-2.1, make handoff-release-2.1   the same for release 2.1 (leakage recovery of release 2.0)"
	@echo "make signoff-release-2.0, make handoff-release-2.0   the same for release 2.0 (1,100 MHz, before recovery)"
	@echo "make signoff-release-1.2, make handoff-release-1.2   the same for release 1.2 at 1,050 MHz"
	@echo "make model        protocol models (outside CI)"

ci:
	scripts/ci.sh

# whole sign-off, one level at a time, the slice first because the top reads its run;
# SIGNOFF_ARGS adds options, such as --release or --record. make signoff signs
# off release 2.2, the queue floor's ECO on release 2.1 (eco/floor/floor.mk);
# make signoff-release-2.1 signs off release 2.1, the leakage recovery of
# release 2.0 (flow/1100/recover.mk); make signoff-release-2.0 signs off
# release 2.0, the 1,100 MHz grade
# (flow/1100/grade.mk); make
# signoff-release-1.2 signs off release 1.2 (eco/eco.mk: signoff-slice-eco,
# signoff-top-eco), and release 1.1's configurations sign off the layout that
# its ECO starts from
SIGNOFF_ARGS ?=

signoff-slice: slice-views
	signoff run signoff/rse_slice.toml -j 8 $(SIGNOFF_ARGS)

signoff-top: signoff-slice top-final
	signoff run signoff/rse_top.toml -j 8 $(SIGNOFF_ARGS)

# the project's checks read the finished layouts, so they start only once the
# top's whole run is done, also under make -j. The flow's own checks judge the
# release flow that the ECO starts from, the others the ECO layout
SIGNOFF_CHECKS := flow-check scan-sim idle-power flat-timing clock-report xcheck lef-pins pad-currents \
  model-timing

signoff: signoff-top-1100-floor floor-flat-ready
	$(MAKE) --no-print-directory grade-floor-checks

signoff-release-2.1: signoff-top-1100-recovered recover-flat-top-ready
	$(MAKE) --no-print-directory grade-recover-checks
	$(MAKE) --no-print-directory grade-recover-leakage

signoff-release-2.0: signoff-top-1100
	$(MAKE) --no-print-directory grade-checks

signoff-release-1.2: signoff-top-eco release-top-guard
	$(MAKE) --no-print-directory flow-check clock-report eco-checks

signoff-release-1.1: signoff-top
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS)

# hand-off views of release 2.2 (eco/floor/floor.mk), of release 2.1 (flow/1100/recover.mk), of release 2.0 (flow/1100/grade.mk), and of release 1.2, the ECO slice in the top's release layout,
# the census of each routed netlist with the approved list it was judged
# against, and a manifest with its differences against release 1.1's;
# HANDOFF_RUN names the run in the manifest. A census that misses a bar is
# handed off with its verdict; one that can't run stops the target
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= build of $(shell git rev-parse --short HEAD)
HANDOFF_SLICE_SIGNOFF = $(BUILD)/signoff/rse_slice_eco
HANDOFF_TOP_SIGNOFF = $(BUILD)/signoff/rse_top_eco

handoff: handoff-release-2.2

handoff-release-2.0: grade-handoff

handoff-release-1.2: eco-views eco-top $(CELLS_APPROVED)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rse_slice $(HANDOFF)/rse_top $(HANDOFF)/cells
	cp $(ECO_RESULTS)/6_final.odb $(HANDOFF)/rse_slice/rse_slice.odb
	cp $(ECO_FINAL)/rse_slice.gds $(ECO_FINAL)/rse_slice.def $(HANDOFF)/rse_slice/
	cp $(ECO_VIEWS)/rse_slice.lef $(ECO_VIEWS)/rse_slice_*.lib $(HANDOFF)/rse_slice/
	cp $(ECO_VIEWS)/rse_slice.v $(HANDOFF)/rse_slice/
	for corner in ss tt ff; do \
	  cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_slice/rse_slice_$$corner.spef || exit 1; done
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF)/rse_top/rse_top.odb
	cp $(ECO_TOP)/rse_top.gds $(TOP_FINAL)/rse_top.def $(HANDOFF)/rse_top/
	cp $(ECO_TOP_LEVEL_VIEWS)/rse_top.lef $(ECO_TOP_LEVEL_VIEWS)/rse_top_*.lib $(HANDOFF)/rse_top/
	cp $(ECO_TOP_LEVEL_VIEWS)/rse_top.v $(HANDOFF)/rse_top/
	for corner in ss tt ff; do \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_top/rse_top_$$corner.spef || exit 1; done
	$(MAKE) --no-print-directory $(ECO_CHECK_DONE) handoff-sdc $(ECO_CHECK_VARIABLES) HANDOFF=$(HANDOFF) \
	  HANDOFF_SLICE_SIGNOFF=$(HANDOFF_SLICE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF)
	cp $(CELLS_APPROVED) $(CELLS_DIR)/cells.tsv $(HANDOFF)/cells/
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_slice -out $(HANDOFF)/rse_slice/census.txt \
	  $(HANDOFF)/rse_slice/rse_slice.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_slice/census.txt
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_top -block rse_slice -out $(HANDOFF)/rse_top/census.txt \
	  $(HANDOFF)/rse_top/rse_top.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_top/census.txt
	python3 scripts/manifest.py $(HANDOFF) '$(HANDOFF_RUN)' eco/release_1.1_manifest.tsv 'release 1.1'

# pictures of the routed levels for the documents
PICTURE_ROUTED = env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
	openroad -no_init -no_splash -exit flow/picture_routed.tcl

pictures: slice-final top-final
	@mkdir -p doc/images
	PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(BUILD)/slice/final/rse_slice.def PICTURE_LAYERS='M6' \
		PICTURE_WIDTH=900 PICTURE_FILE=$(BUILD)/slice/rse_slice_routed.ppm $(PICTURE_ROUTED) > $(BUILD)/slice/picture.log 2>&1
	python3 flow/slice/image_palette.py $(BUILD)/slice/rse_slice_routed.ppm doc/images/rse_slice_routed.png
	PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(BUILD)/top/final/rse_top.def PICTURE_LAYERS='M6 M7' \
		PICTURE_WIDTH=1200 PICTURE_FILE=$(BUILD)/top/rse_top_routed.ppm $(PICTURE_ROUTED) > $(BUILD)/top/picture.log 2>&1
	python3 flow/slice/image_palette.py $(BUILD)/top/rse_top_routed.ppm doc/images/rse_top_routed.png
