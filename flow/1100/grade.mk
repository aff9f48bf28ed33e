# release 2.0: release 1.2's design laid out again at 1,100 MHz, in a build
# folder of its own, so that no file or variable of the 1,050 MHz build changes

GRADE_BUILD := $(BUILD)/1100
# the top may take SLVT in its repairs: its spine segments from the launch to
# the mid-spine registers missed by up to 10.2 ps without it (grade-4), with
# a chain of BUFx2 repeaters of 97 to 109 ps each
GRADE_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*

GRADE_RTL_TOP = $(sort $(wildcard $(ECO_SRC)/rtl/top/*.v))
GRADE_RTL_ALL = $(ECO_RTL_COMMON) $(ECO_RTL_SLICE) $(GRADE_RTL_TOP) $(wildcard sim/*.v)

# every target of the flows and checks, run in the grade's folder with its
# constraints, flow settings and the patched RTL
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) CONSTRAINTS=constraints/1100 \
  SLICE_CONFIG=flow/1100/slice.mk SLICE_CONFIG_FILES='flow/slice/config.mk flow/1100/slice.mk' \
  SLICE_REPORT_SCRIPT=flow/1100/slice_report.tcl SLICE_GRADE_INPUTS='flow/1100/slice_floorplan.tcl tools/route_eco_slice.tcl' \
  TOP_CONFIG=flow/1100/top.mk TOP_CONFIG_FILES='flow/top/config.mk flow/1100/top.mk' \
  TOP_DONT_USE_MORE='$(GRADE_TOP_DONT_USE)' \
  RTL_COMMON='$(ECO_RTL_COMMON)' RTL_SLICE='$(ECO_RTL_SLICE)' RTL_TOP='$(GRADE_RTL_TOP)' \
  BENCH_RTL='$(GRADE_RTL_ALL)' BENCH_SOURCES='$(ECO_SRC)/tb/rse_model_pkg.sv $(ECO_SRC)/tb/rse_tb.sv' \
  SIMULATION_RTL='$(GRADE_RTL_ALL)' SIMULATION_DIR=$(GRADE_BUILD)/simulation BENCH_DIR=$(GRADE_BUILD)/tb \
  BENCH_PERIOD_NS=0.909 SIMULATION_PERIOD_NS=0.909

.PHONY: release-top-guard release-top-guard-fault signoff-slice-1100 signoff-top-1100

# make grade-TARGET runs TARGET of the 1,050 MHz build in the grade's folder
grade-%: eco-src
	$(GRADE_MAKE) $*

# release 1.2's top, which the grade's [frozen] check starts from, must be
# release 1.1's as make rebuilt it
RELEASE_TOP_DEF ?= $(TOP_FINAL)/rse_top.def

define release_top_guard
	@actual=$$(sha256sum < $(1) | cut -d' ' -f1); expected=$$(cut -d' ' -f1 eco/rse_top.def.sha256); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "release-top-guard: FAIL $(1) has SHA-256 $$actual, release 1.1's is $$expected"; exit 1; fi; \
	echo "release-top-guard: $(1) is release 1.1's top ($$expected)"
endef

release-top-guard: $(TOP_FINAL)/rse_top.gds
	$(call release_top_guard,$(RELEASE_TOP_DEF))

# one changed component, the first filler turned over, must be refused
release-top-guard-fault: $(TOP_FINAL)/rse_top.gds
	@mkdir -p $(GRADE_BUILD)/guard_fault
	awk '!done && /^    - FILLER_/ { $$(NF - 1) = ($$(NF - 1) == "N") ? "FS" : "N"; $$0 = "    " $$0; done = 1 } { print }' \
	  $(RELEASE_TOP_DEF) > $(GRADE_BUILD)/guard_fault/rse_top.def
	@if cmp -s $(RELEASE_TOP_DEF) $(GRADE_BUILD)/guard_fault/rse_top.def; then \
	  echo "release-top-guard-fault: the changed DEF came out the same"; exit 1; fi
	@if $(MAKE) --no-print-directory release-top-guard RELEASE_TOP_DEF=$(GRADE_BUILD)/guard_fault/rse_top.def \
	  > $(GRADE_BUILD)/guard_fault/guard.log 2>&1; then \
	  echo "release-top-guard-fault: a changed DEF was accepted"; exit 1; fi
	@grep 'release-top-guard: FAIL' $(GRADE_BUILD)/guard_fault/guard.log
	@echo "release-top-guard-fault: refused as expected"

# the checks and the hand-off read the grade's sign-off runs, whose folders
# lie in the 1,050 MHz build's; a copy of a run's folder can stand for it
GRADE_SLICE_SIGNOFF ?= $(BUILD)/signoff/rse_slice_1100
GRADE_TOP_SIGNOFF ?= $(BUILD)/signoff/rse_top_1100
GRADE_MAKE += PADS_SIGNOFF=$(GRADE_TOP_SIGNOFF) HOLD_SPEF=$(GRADE_TOP_SIGNOFF)/parasitics/SS.spef \
  HANDOFF=$(HANDOFF) HANDOFF_SLICE_SIGNOFF=$(GRADE_SLICE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(GRADE_TOP_SIGNOFF)

.PHONY: grade-slice-ready grade-top-ready grade-checks grade-handoff

# each level's layout and views; the top's flow runs beside the slice's
# sign-off under make -j. The placement repair for the early report comes
# first, since the checks take a level's newest stage in flow order and a
# repaired placement written after the route would stand for it
grade-slice-ready: eco-src
	$(GRADE_MAKE) slice-views slice-report

grade-top-ready: grade-slice-ready
	$(GRADE_MAKE) top-report top-final top-level-views

signoff-slice-1100: grade-slice-ready
	signoff run signoff/rse_slice_1100.toml -j 8 $(SIGNOFF_ARGS)

signoff-top-1100: signoff-slice-1100 grade-top-ready release-top-guard
	signoff run signoff/rse_top_1100.toml -j 8 $(SIGNOFF_ARGS)

# the project's checks on the grade's layout, once both levels are signed off
GRADE_CHECKS := flow-check clock-report scan-sim idle-power flat-timing xcheck lef-pins pad-currents model-timing

grade-checks: eco-src
	$(GRADE_MAKE) $(GRADE_CHECKS)

# hand-off of release 2.0, with its differences against release 1.2's
GRADE_SLICE_RESULTS := $(GRADE_BUILD)/slice/results/asap7/rse_slice/base
GRADE_TOP_RESULTS := $(abspath $(GRADE_BUILD))/top/work/results/asap7/rse_top/base
GRADE_LEVEL_VIEWS := $(abspath $(GRADE_BUILD))/top/level_views
GRADE_HANDOFF_RUN ?= build of $(shell git rev-parse --short HEAD)

grade-handoff: grade-top-ready
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rse_slice $(HANDOFF)/rse_top $(HANDOFF)/cells
	cp $(GRADE_SLICE_RESULTS)/6_final.odb $(HANDOFF)/rse_slice/rse_slice.odb
	cp $(GRADE_BUILD)/slice/final/rse_slice.gds $(GRADE_BUILD)/slice/final/rse_slice.def $(HANDOFF)/rse_slice/
	cp $(GRADE_BUILD)/slice/views/rse_slice.lef $(GRADE_BUILD)/slice/views/rse_slice_*.lib $(GRADE_BUILD)/slice/views/rse_slice.v \
	  $(HANDOFF)/rse_slice/
	for corner in ss tt ff; do \
	  cp $(GRADE_SLICE_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_slice/rse_slice_$$corner.spef || exit 1; done
	cp $(GRADE_TOP_RESULTS)/6_final.odb $(HANDOFF)/rse_top/rse_top.odb
	cp $(GRADE_BUILD)/top/final/rse_top.gds $(GRADE_BUILD)/top/final/rse_top.def $(HANDOFF)/rse_top/
	cp $(GRADE_LEVEL_VIEWS)/rse_top.lef $(GRADE_LEVEL_VIEWS)/rse_top_*.lib $(GRADE_LEVEL_VIEWS)/rse_top.v $(HANDOFF)/rse_top/
	for corner in ss tt ff; do \
	  cp $(GRADE_TOP_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_top/rse_top_$$corner.spef || exit 1; done
	$(GRADE_MAKE) handoff-sdc
	cp $(GRADE_BUILD)/cells/approved.txt $(GRADE_BUILD)/cells/cells.tsv $(HANDOFF)/cells/
	tclsh scripts/census.tcl -cells $(GRADE_BUILD)/cells -top rse_slice -out $(HANDOFF)/rse_slice/census.txt \
	  $(HANDOFF)/rse_slice/rse_slice.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_slice/census.txt
	tclsh scripts/census.tcl -cells $(GRADE_BUILD)/cells -top rse_top -block rse_slice -out $(HANDOFF)/rse_top/census.txt \
	  $(HANDOFF)/rse_top/rse_top.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_top/census.txt
	python3 scripts/manifest.py $(HANDOFF) '$(GRADE_HANDOFF_RUN)' flow/1100/release_1.2_manifest.tsv 'release 1.2'

# the hand-off SDC of the grade against its constraints, once written
grade-handoff-check: eco-src
	$(GRADE_MAKE) handoff-sdc-check

# pictures of the grade's routed levels for the documents
.PHONY: grade-pictures

grade-pictures:
	@mkdir -p doc/images
	PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(GRADE_BUILD)/slice/final/rse_slice.def PICTURE_LAYERS='M6' \
		PICTURE_WIDTH=900 PICTURE_FILE=$(GRADE_BUILD)/slice/rse_slice_routed.ppm $(PICTURE_ROUTED) > $(GRADE_BUILD)/slice/picture.log 2>&1
	python3 flow/slice/image_palette.py $(GRADE_BUILD)/slice/rse_slice_routed.ppm doc/images/rse_slice_1100_routed.png
	PICTURE_LEFS='$(subst $(TOP_VIEWS),$(abspath $(GRADE_BUILD))/top/views,$(TOP_LEFS))' PICTURE_DEF=$(GRADE_BUILD)/top/final/rse_top.def \
		PICTURE_LAYERS='M6 M7' PICTURE_WIDTH=1200 PICTURE_FILE=$(GRADE_BUILD)/top/rse_top_routed.ppm $(PICTURE_ROUTED) \
		> $(GRADE_BUILD)/top/picture.log 2>&1
	python3 flow/slice/image_palette.py $(GRADE_BUILD)/top/rse_top_routed.ppm doc/images/rse_top_1100_routed.png
