# release 2.2: the queue floor's pass-over count mended, as an ECO on release
# 2.1's recovered slice; the top's layout stays release 2.1's

FLOOR_DIR := $(BUILD)/floor
FLOOR_SRC := $(FLOOR_DIR)/src
FLOOR_PATCHES := $(sort $(wildcard eco/floor/*.patch))

.PHONY: floor-src

floor-src: $(FLOOR_DIR)/src.hash

# release 1.2's patched sources copied again and patched once more; redone
# when the hash of a source or a patch changes
$(FLOOR_DIR)/src.hash: $(ECO_DIR)/src.hash FORCE
	@mkdir -p $(FLOOR_DIR)
	@sha256sum $(ECO_DIR)/src.hash $(FLOOR_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@ && [ -d $(FLOOR_SRC) ]; then rm $@.new; else \
	  rm -rf $(FLOOR_SRC).new && cp -r $(ECO_SRC) $(FLOOR_SRC).new && \
	  for patch in $(FLOOR_PATCHES); do \
	    patch -s -p1 -F0 --no-backup-if-mismatch -d $(FLOOR_SRC).new < $$patch || exit 1; \
	  done && \
	  rm -rf $(FLOOR_SRC) && mv $(FLOOR_SRC).new $(FLOOR_SRC) && mv $@.new $@ && \
	  echo "floor-src: $(words $(FLOOR_PATCHES)) patches applied in $(FLOOR_SRC)"; \
	fi

# the layout, run through make grade-TARGET so that BUILD is the grade's
# folder and FLOOR_SRC is passed on from the top level
FLOOR_WORK := $(BUILD)/floor
FLOOR_STAMPS := $(FLOOR_WORK)/stamps
FLOOR_CONE := $(FLOOR_WORK)/cone/synth.v
FLOOR_SYNTH_SLICE := $(FLOOR_WORK)/synth/rse_slice/synth.v
FLOOR_RTL_COMMON = $(sort $(wildcard $(FLOOR_SRC)/rtl/common/*.v))
FLOOR_RTL_SLICE = $(sort $(wildcard $(FLOOR_SRC)/rtl/slice/*.v))
FLOOR_RTL_TOP = $(sort $(wildcard $(FLOOR_SRC)/rtl/top/*.v))
FLOOR_RTL_ALL = $(FLOOR_RTL_COMMON) $(FLOOR_RTL_SLICE) $(FLOOR_RTL_TOP) $(wildcard sim/*.v)
FLOOR_SETUP_MARGIN ?= 20
FLOOR_HOLD_MARGIN ?= 10

FLOOR_SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/rse_slice/floor
FLOOR_SLICE_FINAL := $(FLOOR_WORK)/slice
FLOOR_SLICE_VIEWS := $(FLOOR_WORK)/slice/views
FLOOR_SLICE_FLOW = $(SLICE_FLOW) FLOW_VARIANT=floor
FLOOR_TOP := $(abspath $(FLOOR_WORK))/top
FLOOR_TOP_RESULTS := $(TOP_WORK)/results/asap7/rse_top/floor
FLOOR_TOP_VIEWS := $(FLOOR_TOP)/views
FLOOR_TOP_LEVEL_VIEWS := $(FLOOR_TOP)/level_views
FLOOR_TOP_ORFS = $(TOP_ORFS) FLOW_VARIANT=floor TOP_VIEWS=$(FLOOR_TOP_VIEWS) \
  ADDITIONAL_GDS=$(abspath $(FLOOR_SLICE_FINAL))/rse_slice.gds

# release 2.1's layouts as make rebuilds them must be those signed off
RELEASE_21_SLICE_DEF ?= $(RECOVER_SLICE_FINAL)/rse_slice.def
RELEASE_21_TOP_DEF ?= $(RECOVER_TOP_FINAL)/rse_top.def

define release_21_guard
	@actual=$$(sha256sum < $(1) | cut -d' ' -f1); expected=$$(grep ' $(2)$$' eco/floor/release_2.1.sha256 | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	  echo "release-2.1-guard: FAIL $(1) has SHA-256 $$actual, release 2.1's $(2) is $${expected:-not listed}"; exit 1; fi; \
	echo "release-2.1-guard: $(1) is release 2.1's $(2) ($$expected)"
endef

.PHONY: floor-guard floor-guard-fault floor-slice floor-slice-final floor-slice-views floor-top floor-ready

floor-guard: $(RECOVER_SLICE_FINAL)/rse_slice.gds $(RECOVER_TOP_FINAL)/rse_top.gds
	$(call release_21_guard,$(RELEASE_21_SLICE_DEF),rse_slice.def)
	$(call release_21_guard,$(RELEASE_21_TOP_DEF),rse_top.def)

# the recovered slice's DEF with its first filler turned over must be refused
floor-guard-fault: $(RECOVER_SLICE_FINAL)/rse_slice.gds $(RECOVER_TOP_FINAL)/rse_top.gds
	@mkdir -p $(FLOOR_WORK)/guard_fault
	awk '!done && /^    - FILLER_/ { $$(NF - 1) = ($$(NF - 1) == "N") ? "FS" : "N"; $$0 = "    " $$0; done = 1 } { print }' \
	  $(RELEASE_21_SLICE_DEF) > $(FLOOR_WORK)/guard_fault/rse_slice.def
	@if cmp -s $(RELEASE_21_SLICE_DEF) $(FLOOR_WORK)/guard_fault/rse_slice.def; then \
	  echo "floor-guard-fault: the changed DEF came out the same"; exit 1; fi
	@if $(MAKE) --no-print-directory floor-guard RELEASE_21_SLICE_DEF=$(FLOOR_WORK)/guard_fault/rse_slice.def \
	  > $(FLOOR_WORK)/guard_fault/guard.log 2>&1; then \
	  echo "floor-guard-fault: a changed DEF was accepted"; exit 1; fi
	@grep 'release-2.1-guard: FAIL' $(FLOOR_WORK)/guard_fault/guard.log
	@echo "floor-guard-fault: refused as expected"

# a stage reruns when the content of its inputs or its settings change
$(FLOOR_STAMPS)/layout: $(FLOOR_CONE) $(RECOVER_SLICE_FINAL)/rse_slice.gds FORCE
	@mkdir -p $(FLOOR_STAMPS)
	@echo "$(FLOOR_SETUP_MARGIN) $(FLOOR_HOLD_MARGIN)" > $@.settings
	$(call slice_stamp,$@,eco/floor/floor.tcl $(FLOOR_CONE) eco/floor/release_2.1.sha256 flow/slice/modes.tcl \
	  flow/slice/route_layers.tcl $(CONSTRAINTS)/rse_slice.func.sdc $(CONSTRAINTS)/rse_slice.shift.sdc \
	  $(RECOVER_SLICE_RESULTS)/6_final.odb $(RECOVER_SLICE_RESULTS)/6_final.spef,$@.settings)

$(FLOOR_STAMPS)/final: $(FLOOR_STAMPS)/layout FORCE
	$(call slice_stamp,$@,$(SLICE_FINAL_INPUTS),$<)

$(FLOOR_STAMPS)/views: $(FLOOR_STAMPS)/final FORCE
	$(call slice_stamp,$@,$(SLICE_VIEWS_INPUTS),$<)

$(FLOOR_STAMPS)/top: $(FLOOR_STAMPS)/views $(RECOVER_TOP_FINAL)/rse_top.gds FORCE
	$(call slice_stamp,$@,eco/top_start.tcl flow/views.tcl $(TOP_VIEW_SDC) $(CONSTRAINTS)/rse_top.shared.sdc \
	  $(RECOVER_TOP_RESULTS)/6_final.odb $(RECOVER_TOP_FINAL)/rse_top.def,$<)

floor-slice: $(FLOOR_SLICE_RESULTS)/5_route.odb
floor-slice-final: $(FLOOR_SLICE_FINAL)/rse_slice.gds
floor-slice-views: $(FLOOR_SLICE_VIEWS)/rse_slice.lef
floor-top: $(FLOOR_TOP)/rse_top.gds $(FLOOR_TOP_LEVEL_VIEWS)/rse_top.lef $(FLOOR_TOP)/start.odb
floor-ready: floor-slice-views floor-top

# the cone's gates added, placed, repaired and routed on the recovered slice
$(FLOOR_SLICE_RESULTS)/5_route.odb: $(FLOOR_STAMPS)/layout
	$(call release_21_guard,$(RELEASE_21_SLICE_DEF),rse_slice.def)
	@mkdir -p $(FLOOR_SLICE_RESULTS) $(SLICE_BUILD)/logs/asap7/rse_slice/floor $(SLICE_BUILD)/reports/asap7/rse_slice/floor
	rm -f $@ $(FLOOR_SLICE_RESULTS)/6_*
	cp $(RECOVER_SLICE_RESULTS)/6_final.odb $(FLOOR_SLICE_RESULTS)/floor_start.odb
	cp $(RECOVER_SLICE_RESULTS)/6_final.sdc $(FLOOR_SLICE_RESULTS)/floor_start.sdc
	$(FLOOR_SLICE_FLOW) run RUN_SCRIPT=$(abspath eco/floor/floor.tcl) RUN_LOG_NAME_STEM=5_floor \
	  FLOOR_CONE=$(abspath $(FLOOR_CONE)) FLOOR_SPEF=$(abspath $(RECOVER_SLICE_RESULTS))/6_final.spef \
	  FLOOR_MODES=$(abspath flow/slice/modes.tcl) FLOOR_SETUP_MARGIN=$(FLOOR_SETUP_MARGIN) FLOOR_HOLD_MARGIN=$(FLOOR_HOLD_MARGIN)
	@test -s $@ || { echo "floor-slice: FAIL, no database written; see $(SLICE_BUILD)/logs/asap7/rse_slice/floor/5_floor.log"; exit 1; }
	@grep '^floor: ' $(SLICE_BUILD)/logs/asap7/rse_slice/floor/5_floor.log
	cp $(FLOOR_SLICE_RESULTS)/floor_start.sdc $(FLOOR_SLICE_RESULTS)/5_route.sdc

# extraction, final timing and the merged GDS, as for release 2.0
$(FLOOR_SLICE_FINAL)/rse_slice.gds: $(FLOOR_STAMPS)/final $(FLOOR_SLICE_RESULTS)/5_route.odb
	$(FLOOR_SLICE_FLOW) do-final
	$(FLOOR_SLICE_FLOW) do-gds
	@mkdir -p $(FLOOR_SLICE_FINAL)
	cp $(FLOOR_SLICE_RESULTS)/6_final.def $(FLOOR_SLICE_FINAL)/rse_slice.def
	cp $(FLOOR_SLICE_RESULTS)/6_final.gds $@

$(FLOOR_SLICE_RESULTS)/6_final.odb: $(FLOOR_SLICE_FINAL)/rse_slice.gds

$(FLOOR_SLICE_VIEWS)/rse_slice.lef: $(FLOOR_STAMPS)/views $(FLOOR_SLICE_FINAL)/rse_slice.gds
	@mkdir -p $(FLOOR_SLICE_VIEWS)
	for corner in SS TT FF; do \
	  $(FLOOR_SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_slice VIEW_SDC=$(abspath $(SLICE_SDC)) \
	    VIEWS_DIR=$(abspath $(FLOOR_SLICE_VIEWS)) || exit 1; \
	done
	cp $(FLOOR_SLICE_RESULTS)/6_final.v $(FLOOR_SLICE_VIEWS)/rse_slice.v

# the top: release 2.1's layout, unchanged, with the new slice's GDS merged
# in and its timing views written again against the new slice's
$(FLOOR_TOP_VIEWS)/rse_slice.lef: $(FLOOR_SLICE_VIEWS)/rse_slice.lef
	@mkdir -p $(FLOOR_TOP_VIEWS)
	cp $(FLOOR_SLICE_VIEWS)/rse_slice.lef $@
	cp $(FLOOR_SLICE_VIEWS)/rse_slice_ss.lib $(FLOOR_TOP_VIEWS)/rse_slice_slow.lib
	cp $(FLOOR_SLICE_VIEWS)/rse_slice_ff.lib $(FLOOR_TOP_VIEWS)/rse_slice_fast.lib

$(FLOOR_TOP_RESULTS)/6_final.odb: $(FLOOR_STAMPS)/top
	$(call release_21_guard,$(RELEASE_21_TOP_DEF),rse_top.def)
	@mkdir -p $(@D) $(TOP_WORK)/logs/asap7/rse_top/floor $(TOP_WORK)/reports/asap7/rse_top/floor
	rm -f $(FLOOR_TOP_RESULTS)/6_*
	cp $(RECOVER_TOP_RESULTS)/6_final.odb $(RECOVER_TOP_RESULTS)/6_final.def $(RECOVER_TOP_RESULTS)/6_final.v \
	  $(RECOVER_TOP_RESULTS)/6_final.sdc $(RECOVER_TOP_RESULTS)/6_final.spef $(@D)/

$(FLOOR_TOP)/rse_top.gds: $(FLOOR_TOP_RESULTS)/6_final.odb $(FLOOR_TOP_VIEWS)/rse_slice.lef $(FLOOR_SLICE_FINAL)/rse_slice.gds
	rm -f $(FLOOR_TOP_RESULTS)/6_final.gds $(FLOOR_TOP_RESULTS)/6_1_merged.gds
	$(FLOOR_TOP_ORFS) do-gds
	cp $(FLOOR_TOP_RESULTS)/6_final.def $(FLOOR_TOP)/rse_top.def
	cp $(FLOOR_TOP_RESULTS)/6_final.gds $@

FLOOR_TOP_SLICE_LIBS := SS $(abspath $(FLOOR_SLICE_VIEWS))/rse_slice_ss.lib \
	TT $(abspath $(FLOOR_SLICE_VIEWS))/rse_slice_tt.lib FF $(abspath $(FLOOR_SLICE_VIEWS))/rse_slice_ff.lib

$(FLOOR_TOP_LEVEL_VIEWS)/rse_top.lef: $(FLOOR_TOP)/rse_top.gds
	@mkdir -p $(FLOOR_TOP_LEVEL_VIEWS)
	for corner in SS TT FF; do \
	  $(FLOOR_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_top VIEW_SDC=$(TOP_VIEW_SDC) \
	    VIEW_BLOCK_LIBS='$(FLOOR_TOP_SLICE_LIBS)' VIEWS_DIR=$(FLOOR_TOP_LEVEL_VIEWS) || exit 1; \
	done
	cp $(FLOOR_TOP_RESULTS)/6_final.v $(FLOOR_TOP_LEVEL_VIEWS)/rse_top.v

# the top's frozen check starts from its DEF as OpenROAD's database, since
# the sign-off command refuses a start that is the final DEF itself
$(FLOOR_TOP)/start.odb: $(FLOOR_STAMPS)/top
	@mkdir -p $(@D)
	START_LEFS='$(TOP_LEFS)' START_DEF=$(RECOVER_TOP_FINAL)/rse_top.def START_DATABASE=$@.new \
	  openroad -no_init -no_splash -exit eco/top_start.tcl > $(FLOOR_TOP)/start.log 2>&1 || { tail -20 $(FLOOR_TOP)/start.log; exit 1; }
	mv $@.new $@

# flat timing across the top and the eight new slices; the new slice is
# taken only with setup at SS of 10 ps and hold at or above release 2.0's
# flat figures (SS 15.0 ps, FF 4.1 ps), as for release 2.1
FLOOR_SLICE_SIGNOFF ?= build/signoff/rse_slice_1100_floor
FLOOR_TOP_SIGNOFF ?= build/signoff/rse_top_1100_floor
FLOOR_SLICE_VARIABLES = SLICE_RESULTS=$(abspath $(FLOOR_SLICE_RESULTS)) SLICE_VIEWS=$(FLOOR_SLICE_VIEWS) \
  SLICE_FINAL=$(FLOOR_SLICE_FINAL) TOP_SLICE_VIEWS=$(FLOOR_SLICE_VIEWS) HANDOFF_SLICE_VIEWS=$(FLOOR_SLICE_VIEWS) \
  SLICE_STITCH_REPORT=$(abspath $(SLICE_BUILD))/reports/asap7/rse_slice/base/scan_chains.rpt
FLOOR_TOP_VARIABLES = TOP_RESULTS=$(FLOOR_TOP_RESULTS) TOP_LEVEL_VIEWS=$(FLOOR_TOP_LEVEL_VIEWS) \
  TOP_VIEWS=$(FLOOR_TOP_VIEWS) TOP_FINAL=$(FLOOR_TOP)

# with the variables above the release flow's rules name the new files, so
# make is told that they are up to date
FLOOR_DONE = $(foreach file,$(FLOOR_SLICE_VIEWS)/rse_slice.lef $(FLOOR_SLICE_FINAL)/rse_slice.gds \
  $(abspath $(FLOOR_SLICE_RESULTS))/5_route.odb $(abspath $(FLOOR_SLICE_RESULTS))/6_final.odb \
  $(FLOOR_TOP_RESULTS)/5_route.odb $(FLOOR_TOP_RESULTS)/6_final.odb $(FLOOR_TOP)/rse_top.gds \
  $(FLOOR_TOP_LEVEL_VIEWS)/rse_top.lef $(FLOOR_TOP_VIEWS)/rse_slice.lef $(TOP_FINAL)/rse_top.gds \
  $(RECOVER_TOP_FINAL)/rse_top.gds $(RECOVER_SLICE_FINAL)/rse_slice.gds,-o $(file))

.PHONY: floor-sources-present floor-flat floor-census floor-checks floor-handoff-sdc floor-handoff-check

floor-flat: $(FLOOR_WORK)/flat_top/PASS

$(FLOOR_WORK)/flat_top/PASS: $(FLOOR_TOP_LEVEL_VIEWS)/rse_top.lef
	@mkdir -p $(@D) && rm -f $@
	$(MAKE) --no-print-directory $(FLOOR_DONE) flat-timing FLAT_BUILD=$(@D) $(FLOOR_SLICE_VARIABLES) $(FLOOR_TOP_VARIABLES) \
	  $(RECOVER_FLAT_FLOORS) > $(@D)/make.log 2>&1 || { cat $(@D)/make.log; exit 1; }
	@grep '^flat_timing: ' $(@D)/make.log
	touch $@

floor-census: $(FLOOR_SLICE_VIEWS)/rse_slice.lef $(FLOOR_TOP_LEVEL_VIEWS)/rse_top.lef
	@mkdir -p $(FLOOR_WORK)/census
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_slice -out $(FLOOR_WORK)/census/rse_slice.txt $(FLOOR_SLICE_VIEWS)/rse_slice.v
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_top -block rse_slice -out $(FLOOR_WORK)/census/rse_top.txt \
	  $(FLOOR_TOP_LEVEL_VIEWS)/rse_top.v

# the project's checks on release 2.2, once both levels are signed off; the
# simulations take the mended sources
FLOOR_CHECKS := floor-census clock-report scan-sim idle-power flat-timing xcheck lef-pins pad-currents model-timing
FLOOR_CHECK_VARIABLES = FLOW_VARIANT=floor $(FLOOR_SLICE_VARIABLES) $(FLOOR_TOP_VARIABLES) $(RECOVER_FLAT_FLOORS) \
  PADS_SIGNOFF=$(FLOOR_TOP_SIGNOFF) HOLD_SPEF=$(FLOOR_TOP_SIGNOFF)/parasitics/SS.spef \
  HANDOFF_SLICE_SIGNOFF=$(FLOOR_SLICE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(FLOOR_TOP_SIGNOFF) \
  HANDOFF_TOP_DEF=$(FLOOR_WORK)/top/rse_top.def CLOCK_DIR=$(FLOOR_WORK)/clock FLAT_BUILD=$(FLOOR_WORK)/flat \
  BENCH_RTL='$(FLOOR_RTL_ALL)' BENCH_SOURCES='$(FLOOR_SRC)/tb/rse_model_pkg.sv $(FLOOR_SRC)/tb/rse_tb.sv' \
  SIMULATION_RTL='$(FLOOR_RTL_ALL)' SIMULATION_DIR=$(FLOOR_WORK)/simulation

# the mended sources must be there: without them the simulations' lists of
# sources would be empty
floor-sources-present:
	@if [ ! -f $(FLOOR_SRC)/rtl/slice/rse_arbiter.v ] || [ ! -f $(FLOOR_SRC)/tb/rse_tb.sv ]; then \
	  echo "floor-sources-present: FAIL no mended sources in $(FLOOR_SRC) (make floor-src, and pass FLOOR_SRC on)"; exit 1; fi

floor-checks: floor-sources-present floor-ready
	$(MAKE) --no-print-directory $(FLOOR_DONE) $(FLOOR_CHECKS) $(FLOOR_CHECK_VARIABLES)

floor-handoff-sdc: floor-sources-present
	$(MAKE) --no-print-directory $(FLOOR_DONE) handoff-sdc $(FLOOR_CHECK_VARIABLES)

floor-handoff-check: floor-sources-present
	$(MAKE) --no-print-directory $(FLOOR_DONE) handoff-sdc-check $(FLOOR_CHECK_VARIABLES)

# from the top level: the sources, then each level in the grade's folder;
# the slice's stage starts from release 2.1's finished slice
.PHONY: floor-slice-ready floor-top-ready floor-flat-ready signoff-slice-1100-floor signoff-top-1100-floor

FLOOR_MAKE = $(GRADE_MAKE) FLOOR_SRC=$(FLOOR_SRC)

# make grade-floor-TARGET: the mended sources are made at the top level and
# their folder is passed on, as make grade-TARGET does not
grade-floor-%: eco-src floor-src
	$(FLOOR_MAKE) floor-$*

# the new slice's netlist is proved equal to the mended RTL before anything
# reads its views; the recovered slice is made by recover-slice-ready first,
# and under make -j the top's recovery beside this one checks its stamps, so
# this make takes the recovered slice's GDS as it stands
floor-slice-ready: recover-slice-ready floor-src
	$(FLOOR_MAKE) -o $(GRADE_BUILD)/slice/final/rse_slice.gds -o $(GRADE_BUILD)/recovered/slice/rse_slice.gds \
	  floor-synth floor-slice-views floor-equiv

floor-top-ready: floor-slice-ready recover-top-ready
	$(FLOOR_MAKE) floor-top

floor-flat-ready: floor-top-ready
	$(FLOOR_MAKE) floor-flat

signoff-slice-1100-floor: floor-slice-ready
	signoff run signoff/rse_slice_1100_floor.toml -j 8 $(SIGNOFF_ARGS)

signoff-top-1100-floor: signoff-slice-1100-floor floor-top-ready
	signoff run signoff/rse_top_1100_floor.toml -j 8 $(SIGNOFF_ARGS)

# hand-off of release 2.2, with its differences against release 2.0's
# manifest, the last one committed (flow/1100/release_2.0_manifest.tsv)
FLOOR_GRADE := $(GRADE_BUILD)/floor
FLOOR_GRADE_SLICE_RESULTS := $(GRADE_BUILD)/slice/results/asap7/rse_slice/floor
FLOOR_GRADE_TOP_RESULTS := $(abspath $(GRADE_BUILD))/top/work/results/asap7/rse_top/floor

.PHONY: handoff-release-2.2

handoff-release-2.2: floor-top-ready
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rse_slice $(HANDOFF)/rse_top $(HANDOFF)/cells
	cp $(FLOOR_GRADE_SLICE_RESULTS)/6_final.odb $(HANDOFF)/rse_slice/rse_slice.odb
	cp $(FLOOR_GRADE)/slice/rse_slice.gds $(FLOOR_GRADE)/slice/rse_slice.def $(HANDOFF)/rse_slice/
	cp $(FLOOR_GRADE)/slice/views/rse_slice.lef $(FLOOR_GRADE)/slice/views/rse_slice_*.lib \
	  $(FLOOR_GRADE)/slice/views/rse_slice.v $(HANDOFF)/rse_slice/
	for corner in ss tt ff; do \
	  cp $(FLOOR_SLICE_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_slice/rse_slice_$$corner.spef \
	  || exit 1; done
	cp $(FLOOR_GRADE_TOP_RESULTS)/6_final.odb $(HANDOFF)/rse_top/rse_top.odb
	cp $(FLOOR_GRADE)/top/rse_top.gds $(FLOOR_GRADE)/top/rse_top.def $(HANDOFF)/rse_top/
	cp $(FLOOR_GRADE)/top/level_views/rse_top.lef $(FLOOR_GRADE)/top/level_views/rse_top_*.lib \
	  $(FLOOR_GRADE)/top/level_views/rse_top.v $(HANDOFF)/rse_top/
	for corner in ss tt ff; do \
	  cp $(FLOOR_TOP_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_top/rse_top_$$corner.spef \
	  || exit 1; done
	$(FLOOR_MAKE) floor-handoff-sdc
	cp $(GRADE_BUILD)/cells/approved.txt $(GRADE_BUILD)/cells/cells.tsv $(HANDOFF)/cells/
	tclsh scripts/census.tcl -cells $(GRADE_BUILD)/cells -top rse_slice -out $(HANDOFF)/rse_slice/census.txt \
	  $(HANDOFF)/rse_slice/rse_slice.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_slice/census.txt
	tclsh scripts/census.tcl -cells $(GRADE_BUILD)/cells -top rse_top -block rse_slice -out $(HANDOFF)/rse_top/census.txt \
	  $(HANDOFF)/rse_top/rse_top.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_top/census.txt
	python3 scripts/manifest.py $(HANDOFF) '$(GRADE_HANDOFF_RUN)' flow/1100/release_2.0_manifest.tsv 'release 2.0'

# pictures of the ECO's cells on the slice, for the documents
.PHONY: floor-picture

floor-picture:
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_CELLS='floor_*' \
	  PICTURE_DEF=$(FLOOR_GRADE)/slice/rse_slice.def PICTURE_WIDTH=900 PICTURE_FILE=$(FLOOR_GRADE)/floor_slice.png \
	  PICTURE_CLOSE_FILE=$(FLOOR_GRADE)/floor_close.png openroad -no_init -no_splash -exit eco/picture.tcl \
	  > $(FLOOR_GRADE)/picture.log 2>&1 || { tail -20 $(FLOOR_GRADE)/picture.log; exit 1; }
	grep '^picture:' $(FLOOR_GRADE)/picture.log
	cp $(FLOOR_GRADE)/floor_slice.png doc/images/rse_slice_1100_floor.png
	cp $(FLOOR_GRADE)/floor_close.png doc/images/rse_slice_1100_floor_close.png

include eco/floor/bench.mk
