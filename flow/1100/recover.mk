# release 2.1: threshold recovery on release 2.0's routed slice and top
# (flow/1100/recover.tcl), each in a flow variant of its own, run through
# make grade-TARGET so that BUILD is the grade's folder. Margins are derived
# in the specification, section Leakage recovery

RECOVER_MARGIN ?= 20
RECOVER_PORT_MARGIN_SLICE ?= 70
RECOVER_HOLD_FLOOR_SLICE ?= 4.6
RECOVER_HOLD_FLOOR_TOP ?= 7.1
RECOVER_BATCH ?= 400
RECOVER_THREADS ?= 4

RECOVER_DIR := $(BUILD)/recovered
RECOVER_STAMPS := $(RECOVER_DIR)/stamps
RECOVER_SLICE_BASE := $(SLICE_BUILD)/results/asap7/rse_slice/base
RECOVER_SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/rse_slice/recovered
RECOVER_SLICE_FINAL := $(RECOVER_DIR)/slice
RECOVER_SLICE_VIEWS := $(RECOVER_DIR)/slice/views
RECOVER_TOP_BASE := $(TOP_WORK)/results/asap7/rse_top/base
RECOVER_TOP_RESULTS := $(TOP_WORK)/results/asap7/rse_top/recovered
RECOVER_TOP_FINAL := $(RECOVER_DIR)/top
RECOVER_TOP_VIEWS := $(abspath $(RECOVER_DIR))/top/views
RECOVER_TOP_LEVEL_VIEWS := $(abspath $(RECOVER_DIR))/top/level_views
RECOVER_SLICE_FLOW = $(SLICE_FLOW) FLOW_VARIANT=recovered
RECOVER_TOP_ORFS = $(TOP_ORFS) FLOW_VARIANT=recovered TOP_VIEWS=$(RECOVER_TOP_VIEWS) \
  ADDITIONAL_GDS=$(abspath $(RECOVER_SLICE_FINAL))/rse_slice.gds

RECOVER_STAGE = RECOVER_TIMER_SETTINGS=$(TIMER_SETTINGS) RECOVER_APPROVED=$(BUILD)/cells/approved.txt \
  RECOVER_MARGIN=$(RECOVER_MARGIN) RECOVER_BATCH=$(RECOVER_BATCH) \
  $(LAYOUT_TOOL) -no_init -exit -threads $(RECOVER_THREADS) flow/1100/recover.tcl

# release 2.0's layouts as make rebuilds them must be those it signed off
define release_20_guard
	@actual=$$(sha256sum < $(1) | cut -d' ' -f1); expected=$$(grep ' $(2)$$' flow/1100/release_2.0.sha256 | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	  echo "release-2.0-guard: FAIL $(1) has SHA-256 $$actual, release 2.0's $(2) is $${expected:-not listed}"; exit 1; fi; \
	echo "release-2.0-guard: $(1) is release 2.0's $(2) ($$expected)"
endef

.PHONY: recover-guard recover-guard-fault recover-slice recover-slice-final recover-slice-views recover-top \
  recover-top-final recover-top-level-views recover-ready

RELEASE_20_SLICE_DEF ?= $(SLICE_FINAL)/rse_slice.def
RELEASE_20_TOP_DEF ?= $(TOP_FINAL)/rse_top.def

recover-guard: $(SLICE_FINAL)/rse_slice.gds $(TOP_FINAL)/rse_top.gds
	$(call release_20_guard,$(RELEASE_20_SLICE_DEF),rse_slice.def)
	$(call release_20_guard,$(RELEASE_20_TOP_DEF),rse_top.def)

# the slice's DEF with its first filler turned over must be refused
recover-guard-fault: $(SLICE_FINAL)/rse_slice.gds $(TOP_FINAL)/rse_top.gds
	@mkdir -p $(RECOVER_DIR)/guard_fault
	awk '!done && /^    - FILLER_/ { $$(NF - 1) = ($$(NF - 1) == "N") ? "FS" : "N"; $$0 = "    " $$0; done = 1 } { print }' \
	  $(RELEASE_20_SLICE_DEF) > $(RECOVER_DIR)/guard_fault/rse_slice.def
	@if cmp -s $(RELEASE_20_SLICE_DEF) $(RECOVER_DIR)/guard_fault/rse_slice.def; then \
	  echo "recover-guard-fault: the changed DEF came out the same"; exit 1; fi
	@if $(MAKE) --no-print-directory recover-guard RELEASE_20_SLICE_DEF=$(RECOVER_DIR)/guard_fault/rse_slice.def \
	  > $(RECOVER_DIR)/guard_fault/guard.log 2>&1; then \
	  echo "recover-guard-fault: a changed DEF was accepted"; exit 1; fi
	@grep 'release-2.0-guard: FAIL' $(RECOVER_DIR)/guard_fault/guard.log
	@echo "recover-guard-fault: refused as expected"

# a stage reruns when the content of its inputs or its settings change
$(RECOVER_STAMPS)/slice: $(SLICE_FINAL)/rse_slice.gds FORCE
	@mkdir -p $(RECOVER_STAMPS)
	@echo "$(RECOVER_MARGIN) $(RECOVER_PORT_MARGIN_SLICE) $(RECOVER_HOLD_FLOOR_SLICE) $(RECOVER_BATCH)" > $@.settings
	$(call slice_stamp,$@,flow/1100/recover.tcl flow/1100/release_2.0.sha256 $(RECOVER_SLICE_BASE)/6_final.odb \
	  $(RECOVER_SLICE_BASE)/6_final.spef $(CONSTRAINTS)/rse_slice.func.sdc $(CONSTRAINTS)/rse_slice.shift.sdc \
	  $(CONSTRAINTS)/rse_slice.sdc $(TIMER_SETTINGS) $(BUILD)/cells/approved.txt,$@.settings)

$(RECOVER_STAMPS)/slice_views: $(RECOVER_STAMPS)/slice FORCE
	$(call slice_stamp,$@,$(SLICE_VIEWS_INPUTS),$<)

$(RECOVER_STAMPS)/top: $(RECOVER_STAMPS)/slice_views $(TOP_FINAL)/rse_top.gds FORCE
	@echo "$(RECOVER_MARGIN) $(RECOVER_HOLD_FLOOR_TOP) $(RECOVER_BATCH)" > $@.settings
	$(call slice_stamp,$@,flow/1100/recover.tcl flow/1100/release_2.0.sha256 $(RECOVER_TOP_BASE)/6_final.odb \
	  $(RECOVER_TOP_BASE)/6_final.spef $(CONSTRAINTS)/rse_top.func.sdc $(CONSTRAINTS)/rse_top.shift.sdc \
	  $(CONSTRAINTS)/rse_top.sdc $(CONSTRAINTS)/rse_top.shared.sdc $(TIMER_SETTINGS) $(BUILD)/cells/approved.txt \
	  $(RECOVER_STAMPS)/slice_views,$@.settings)

$(RECOVER_STAMPS)/top_views: $(RECOVER_STAMPS)/top FORCE
	$(call slice_stamp,$@,flow/views.tcl $(TOP_VIEW_SDC) $(CONSTRAINTS)/rse_top.shared.sdc,$<)

recover-slice: $(RECOVER_SLICE_RESULTS)/6_final.odb
recover-slice-final: $(RECOVER_SLICE_FINAL)/rse_slice.gds
recover-slice-views: $(RECOVER_SLICE_VIEWS)/rse_slice.lef
recover-top: $(RECOVER_TOP_RESULTS)/6_final.odb
recover-top-final: $(RECOVER_TOP_FINAL)/rse_top.gds
recover-top-level-views: $(RECOVER_TOP_LEVEL_VIEWS)/rse_top.lef
recover-ready: recover-slice-views recover-top-final recover-top-level-views

# the slice: swaps on release 2.0's routed database, timed on its extraction
$(RECOVER_SLICE_RESULTS)/6_final.odb: $(RECOVER_STAMPS)/slice
	$(call release_20_guard,$(RELEASE_20_SLICE_DEF),rse_slice.def)
	@mkdir -p $(RECOVER_SLICE_RESULTS) $(RECOVER_SLICE_FINAL) $(SLICE_BUILD)/logs/asap7/rse_slice/recovered $(SLICE_BUILD)/reports/asap7/rse_slice/recovered
	rm -f $(RECOVER_SLICE_RESULTS)/6_* $(RECOVER_SLICE_RESULTS)/recover_*
	RECOVER_LEVEL=rse_slice RECOVER_RESULTS=$(RECOVER_SLICE_RESULTS) RECOVER_PORT_MARGIN=$(RECOVER_PORT_MARGIN_SLICE) \
	  RECOVER_HOLD_FLOOR=$(RECOVER_HOLD_FLOOR_SLICE) \
	  RECOVER_DB=$(RECOVER_SLICE_BASE)/6_final.odb RECOVER_SPEF=$(RECOVER_SLICE_BASE)/6_final.spef \
	  RECOVER_SS_LIBS="$(call checks_libs,SS) $(POWER_SRAM_LIBS)" RECOVER_FF_LIBS="$(call checks_libs,FF) $(POWER_SRAM_LIBS)" \
	  RECOVER_FUNC_SDC=$(CONSTRAINTS)/rse_slice.func.sdc RECOVER_SHIFT_SDC=$(CONSTRAINTS)/rse_slice.shift.sdc \
	  $(RECOVER_STAGE) > $(RECOVER_SLICE_FINAL)/recover.log 2>&1 || { tail -20 $(RECOVER_SLICE_FINAL)/recover.log; exit 1; }
	@grep '^recover: ' $(RECOVER_SLICE_FINAL)/recover.log | grep -v ' batch [0-9]*:'
	@grep -q '^recover: PASS' $(RECOVER_SLICE_FINAL)/recover.log
	cp $(RECOVER_SLICE_BASE)/6_final.spef $(RECOVER_SLICE_BASE)/6_final.sdc $(RECOVER_SLICE_RESULTS)/

# the merged GDS, as the release's
$(RECOVER_SLICE_FINAL)/rse_slice.gds: $(RECOVER_SLICE_RESULTS)/6_final.odb
	rm -f $(RECOVER_SLICE_RESULTS)/6_final.gds $(RECOVER_SLICE_RESULTS)/6_1_merged.gds
	$(RECOVER_SLICE_FLOW) do-gds
	cp $(RECOVER_SLICE_RESULTS)/6_final.def $(RECOVER_SLICE_FINAL)/rse_slice.def
	cp $(RECOVER_SLICE_RESULTS)/6_final.gds $@

$(RECOVER_SLICE_VIEWS)/rse_slice.lef: $(RECOVER_STAMPS)/slice_views $(RECOVER_SLICE_FINAL)/rse_slice.gds
	@mkdir -p $(RECOVER_SLICE_VIEWS)
	for corner in SS TT FF; do \
	  $(RECOVER_SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_slice VIEW_SDC=$(abspath $(SLICE_SDC)) \
	    VIEWS_DIR=$(abspath $(RECOVER_SLICE_VIEWS)) || exit 1; \
	done
	cp $(RECOVER_SLICE_RESULTS)/6_final.v $(RECOVER_SLICE_VIEWS)/rse_slice.v

# the top's flow reads the slice's views under its own names
$(RECOVER_TOP_VIEWS)/rse_slice.lef: $(RECOVER_SLICE_VIEWS)/rse_slice.lef
	@mkdir -p $(RECOVER_TOP_VIEWS)
	cp $(RECOVER_SLICE_VIEWS)/rse_slice.lef $@
	cp $(RECOVER_SLICE_VIEWS)/rse_slice_ss.lib $(RECOVER_TOP_VIEWS)/rse_slice_slow.lib
	cp $(RECOVER_SLICE_VIEWS)/rse_slice_ff.lib $(RECOVER_TOP_VIEWS)/rse_slice_fast.lib

# the top: its own swaps, timed with the recovered slice's views
$(RECOVER_TOP_RESULTS)/6_final.odb: $(RECOVER_STAMPS)/top $(RECOVER_TOP_VIEWS)/rse_slice.lef
	$(call release_20_guard,$(RELEASE_20_TOP_DEF),rse_top.def)
	@mkdir -p $(RECOVER_TOP_RESULTS) $(RECOVER_TOP_FINAL) $(TOP_WORK)/logs/asap7/rse_top/recovered $(TOP_WORK)/reports/asap7/rse_top/recovered
	rm -f $(RECOVER_TOP_RESULTS)/6_* $(RECOVER_TOP_RESULTS)/recover_*
	RECOVER_LEVEL=rse_top RECOVER_RESULTS=$(RECOVER_TOP_RESULTS) RECOVER_PORT_MARGIN=$(RECOVER_MARGIN) \
	  RECOVER_HOLD_FLOOR=$(RECOVER_HOLD_FLOOR_TOP) \
	  RECOVER_DB=$(RECOVER_TOP_BASE)/6_final.odb RECOVER_SPEF=$(RECOVER_TOP_BASE)/6_final.spef \
	  RECOVER_SS_LIBS="$(call checks_libs,SS) $(abspath $(RECOVER_SLICE_VIEWS))/rse_slice_ss.lib" \
	  RECOVER_FF_LIBS="$(call checks_libs,FF) $(abspath $(RECOVER_SLICE_VIEWS))/rse_slice_ff.lib" \
	  RECOVER_FUNC_SDC=$(CONSTRAINTS)/rse_top.func.sdc RECOVER_SHIFT_SDC=$(CONSTRAINTS)/rse_top.shift.sdc \
	  $(RECOVER_STAGE) > $(RECOVER_TOP_FINAL)/recover.log 2>&1 || { tail -20 $(RECOVER_TOP_FINAL)/recover.log; exit 1; }
	@grep '^recover: ' $(RECOVER_TOP_FINAL)/recover.log | grep -v ' batch [0-9]*:'
	@grep -q '^recover: PASS' $(RECOVER_TOP_FINAL)/recover.log
	cp $(RECOVER_TOP_BASE)/6_final.spef $(RECOVER_TOP_BASE)/6_final.sdc $(RECOVER_TOP_RESULTS)/

$(RECOVER_TOP_FINAL)/rse_top.gds: $(RECOVER_TOP_RESULTS)/6_final.odb $(RECOVER_SLICE_FINAL)/rse_slice.gds
	rm -f $(RECOVER_TOP_RESULTS)/6_final.gds $(RECOVER_TOP_RESULTS)/6_1_merged.gds
	$(RECOVER_TOP_ORFS) do-gds
	cp $(RECOVER_TOP_RESULTS)/6_final.def $(RECOVER_TOP_FINAL)/rse_top.def
	cp $(RECOVER_TOP_RESULTS)/6_final.gds $@

RECOVER_TOP_SLICE_LIBS := SS $(abspath $(RECOVER_SLICE_VIEWS))/rse_slice_ss.lib \
	TT $(abspath $(RECOVER_SLICE_VIEWS))/rse_slice_tt.lib FF $(abspath $(RECOVER_SLICE_VIEWS))/rse_slice_ff.lib

$(RECOVER_TOP_LEVEL_VIEWS)/rse_top.lef: $(RECOVER_STAMPS)/top_views $(RECOVER_TOP_FINAL)/rse_top.gds
	@mkdir -p $(RECOVER_TOP_LEVEL_VIEWS)
	for corner in SS TT FF; do \
	  $(RECOVER_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_top VIEW_SDC=$(TOP_VIEW_SDC) \
	    VIEW_BLOCK_LIBS='$(RECOVER_TOP_SLICE_LIBS)' VIEWS_DIR=$(RECOVER_TOP_LEVEL_VIEWS) || exit 1; \
	done
	cp $(RECOVER_TOP_RESULTS)/6_final.v $(RECOVER_TOP_LEVEL_VIEWS)/rse_top.v

# flat timing across the top and the eight slices after each level's stage;
# a stage is taken only with setup at SS of 10 ps and hold at or above
# release 2.0's flat figures (SS 15.0 ps, FF 4.1 ps)
RECOVER_FLAT_FLOORS = FLAT_SETUP_FLOOR=10 FLAT_HOLD_FLOOR_SS=15.0 FLAT_HOLD_FLOOR_FF=4.1
RECOVER_SLICE_SIGNOFF ?= build/signoff/rse_slice_1100_recovered
RECOVER_TOP_SIGNOFF ?= build/signoff/rse_top_1100_recovered
RECOVER_SLICE_VARIABLES = SLICE_RESULTS=$(abspath $(RECOVER_SLICE_RESULTS)) SLICE_VIEWS=$(RECOVER_SLICE_VIEWS) \
  SLICE_FINAL=$(RECOVER_SLICE_FINAL) TOP_SLICE_VIEWS=$(RECOVER_SLICE_VIEWS) HANDOFF_SLICE_VIEWS=$(RECOVER_SLICE_VIEWS) \
  SLICE_STITCH_REPORT=$(abspath $(SLICE_BUILD))/reports/asap7/rse_slice/base/scan_chains.rpt
RECOVER_TOP_VARIABLES = TOP_RESULTS=$(RECOVER_TOP_RESULTS) TOP_LEVEL_VIEWS=$(RECOVER_TOP_LEVEL_VIEWS) \
  TOP_VIEWS=$(RECOVER_TOP_VIEWS) TOP_FINAL=$(RECOVER_TOP_FINAL)

# with the variables above the release flow's rules name the recovered
# files, so make is told that they are up to date
RECOVER_DONE = $(foreach file,$(RECOVER_SLICE_VIEWS)/rse_slice.lef $(RECOVER_SLICE_FINAL)/rse_slice.gds \
  $(abspath $(RECOVER_SLICE_RESULTS))/5_route.odb $(abspath $(RECOVER_SLICE_RESULTS))/6_final.odb \
  $(RECOVER_TOP_RESULTS)/5_route.odb $(RECOVER_TOP_RESULTS)/6_final.odb $(RECOVER_TOP_FINAL)/rse_top.gds \
  $(RECOVER_TOP_LEVEL_VIEWS)/rse_top.lef $(RECOVER_TOP_VIEWS)/rse_slice.lef $(TOP_FINAL)/rse_top.gds,-o $(file))

.PHONY: recover-flat-slice recover-flat-top recover-census recover-checks recover-handoff recover-handoff-check \
  recover-equiv-slice recover-equiv-top

recover-flat-slice: $(RECOVER_DIR)/flat_slice/PASS
recover-flat-top: $(RECOVER_DIR)/flat_top/PASS

# the recovered slices in release 2.0's top
$(RECOVER_DIR)/flat_slice/PASS: $(RECOVER_SLICE_VIEWS)/rse_slice.lef
	@mkdir -p $(@D) && rm -f $@
	$(MAKE) --no-print-directory $(RECOVER_DONE) flat-timing FLAT_BUILD=$(@D) $(RECOVER_SLICE_VARIABLES) $(RECOVER_FLAT_FLOORS) \
	  > $(@D)/make.log 2>&1 || { cat $(@D)/make.log; exit 1; }
	@grep '^flat_timing: ' $(@D)/make.log
	touch $@

# both levels recovered
$(RECOVER_DIR)/flat_top/PASS: $(RECOVER_TOP_LEVEL_VIEWS)/rse_top.lef
	@mkdir -p $(@D) && rm -f $@
	$(MAKE) --no-print-directory $(RECOVER_DONE) flat-timing FLAT_BUILD=$(@D) $(RECOVER_SLICE_VARIABLES) $(RECOVER_TOP_VARIABLES) \
	  $(RECOVER_FLAT_FLOORS) > $(@D)/make.log 2>&1 || { cat $(@D)/make.log; exit 1; }
	@grep '^flat_timing: ' $(@D)/make.log
	touch $@

# the top's stage starts only from an accepted slice; CI leaves the gate out
# for time
RECOVER_FLAT_GATE ?= yes
ifeq ($(RECOVER_FLAT_GATE),yes)
$(RECOVER_TOP_RESULTS)/6_final.odb: $(RECOVER_DIR)/flat_slice/PASS
endif

recover-census: $(RECOVER_SLICE_VIEWS)/rse_slice.lef $(RECOVER_TOP_LEVEL_VIEWS)/rse_top.lef
	@mkdir -p $(RECOVER_DIR)/census
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_slice -out $(RECOVER_DIR)/census/rse_slice.txt $(RECOVER_SLICE_VIEWS)/rse_slice.v
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_top -block rse_slice -out $(RECOVER_DIR)/census/rse_top.txt \
	  $(RECOVER_TOP_LEVEL_VIEWS)/rse_top.v

# the project's checks on the recovered layout, once both levels are signed off
RECOVER_CHECKS := recover-census clock-report scan-sim idle-power flat-timing xcheck lef-pins pad-currents model-timing
RECOVER_CHECK_VARIABLES = FLOW_VARIANT=recovered $(RECOVER_SLICE_VARIABLES) $(RECOVER_TOP_VARIABLES) $(RECOVER_FLAT_FLOORS) \
  PADS_SIGNOFF=$(RECOVER_TOP_SIGNOFF) HOLD_SPEF=$(RECOVER_TOP_SIGNOFF)/parasitics/SS.spef \
  HANDOFF_SLICE_SIGNOFF=$(RECOVER_SLICE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(RECOVER_TOP_SIGNOFF) \
  CLOCK_DIR=$(RECOVER_DIR)/clock FLAT_BUILD=$(RECOVER_DIR)/flat

recover-checks: recover-ready
	$(MAKE) --no-print-directory $(RECOVER_DONE) $(RECOVER_CHECKS) $(RECOVER_CHECK_VARIABLES)

recover-handoff-check:
	$(MAKE) --no-print-directory $(RECOVER_DONE) handoff-sdc-check $(RECOVER_CHECK_VARIABLES)

# the recovered netlists against release 1.2's patched RTL
recover-equiv-slice: $(RECOVER_SLICE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equiv-slice EQUIV_DIR=$(RECOVER_DIR)/equiv EQUIV_REAL=$(realpath $(BUILD))/recovered/equiv \
	  EQUIV_SLICE_LAYOUT=$(RECOVER_SLICE_RESULTS)

recover-equiv-top: $(RECOVER_TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equiv-top EQUIV_DIR=$(RECOVER_DIR)/equiv EQUIV_REAL=$(realpath $(BUILD))/recovered/equiv \
	  EQUIV_TOP_LAYOUT=$(RECOVER_TOP_RESULTS)

# sign-off of release 2.1 from the top level of the project, the slice
# first; the slice's stage runs beside the top's flow, so only the grade's
# finished slice GDS is taken as given there
.PHONY: recover-slice-ready recover-slice-alone recover-top-ready signoff-slice-1100-recovered signoff-top-1100-recovered \
  recover-flat-top-ready

recover-slice-ready: grade-slice-ready
	$(MAKE) --no-print-directory recover-slice-alone

# no eco-src here: the make that calls this has made it, and a second make
# beside it must not write its stamp at the same time
recover-slice-alone:
	$(GRADE_MAKE) -o $(GRADE_BUILD)/slice/final/rse_slice.gds recover-slice-views

recover-top-ready: recover-slice-ready grade-top-ready
	$(GRADE_MAKE) recover-ready

recover-flat-top-ready: recover-top-ready
	$(GRADE_MAKE) recover-flat-top

signoff-slice-1100-recovered: recover-slice-ready
	signoff run signoff/rse_slice_1100_recovered.toml -j 8 $(SIGNOFF_ARGS)

signoff-top-1100-recovered: signoff-slice-1100-recovered recover-top-ready
	signoff run signoff/rse_top_1100_recovered.toml -j 8 $(SIGNOFF_ARGS)

# standard-cell leakage of both levels at SS, TT and FF, release 2.0's and
# recovered; the die's counts the top's own cells and eight slices, with the
# memories apart
RECOVER_LEAKAGE = $(LAYOUT_TOOL) -no_init -exit -threads 2 scripts/leakage.tcl
recover_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

define recover_leakage_run
	LEAKAGE_LEVEL=$(1) LEAKAGE_CORNER=$(2) LEAKAGE_LAYOUT=$(3) LEAKAGE_DB=$(4) LEAKAGE_LIBS="$(call checks_libs,$(2)) $(5)" \
	  LEAKAGE_OUT=$(RECOVER_DIR)/leakage/$(1)_$(2)_$(3) $(RECOVER_LEAKAGE) > $(RECOVER_DIR)/leakage/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(RECOVER_DIR)/leakage/$(1)_$(2)_$(3).log; echo "leakage: FAIL $(1) $(2) $(3) did not run"; exit 1; }

endef

.PHONY: recover-leakage

recover-leakage: recover-ready
	@mkdir -p $(RECOVER_DIR)/leakage && rm -f $(RECOVER_DIR)/leakage/*.txt
	$(foreach corner,SS TT FF,$(call recover_leakage_run,rse_slice,$(corner),release_2.0,$(RECOVER_SLICE_BASE)/6_final.odb,$(POWER_SRAM_LIBS)) \
	  $(call recover_leakage_run,rse_slice,$(corner),recovered,$(RECOVER_SLICE_RESULTS)/6_final.odb,$(POWER_SRAM_LIBS)) \
	  $(call recover_leakage_run,rse_top,$(corner),release_2.0,$(RECOVER_TOP_BASE)/6_final.odb,$(abspath $(SLICE_VIEWS))/rse_slice_$(call recover_lower,$(corner)).lib) \
	  $(call recover_leakage_run,rse_top,$(corner),recovered,$(RECOVER_TOP_RESULTS)/6_final.odb,$(abspath $(RECOVER_SLICE_VIEWS))/rse_slice_$(call recover_lower,$(corner)).lib))
	@cat $(RECOVER_DIR)/leakage/*.txt | awk ' \
	  { cells[$$1, $$2, $$3] = $$5; n++ } \
	  END { if (n != 12) { print "leakage: FAIL " n " of 12 figures"; exit 1 } \
	    printf "%-6s %-10s %12s %12s %9s\n", "corner", "level", "release 2.0", "recovered", "change"; \
	    split("SS TT FF", corners, " "); \
	    for (i = 1; i <= 3; i++) { c = corners[i]; \
	      for (l = 1; l <= 3; l++) { \
	        if (l == 1) { name = "slice"; a = cells["rse_slice", c, "release_2.0"]; b = cells["rse_slice", c, "recovered"] } \
	        if (l == 2) { name = "top"; a = cells["rse_top", c, "release_2.0"]; b = cells["rse_top", c, "recovered"] } \
	        if (l == 3) { name = "die"; a = cells["rse_top", c, "release_2.0"] + 8 * cells["rse_slice", c, "release_2.0"]; \
	                      b = cells["rse_top", c, "recovered"] + 8 * cells["rse_slice", c, "recovered"] } \
	        printf "%-6s %-10s %9.4f mW %9.4f mW %8.1f%%\n", c, name, a, b, 100 * (b - a) / a } } }' \
	  | tee $(RECOVER_DIR)/leakage.txt

recover-handoff-sdc:
	$(MAKE) --no-print-directory $(RECOVER_DONE) handoff-sdc $(RECOVER_CHECK_VARIABLES)

# hand-off of release 2.1, with its differences against release 2.0's
# (flow/1100/release_2.0_manifest.tsv, written by make handoff on release
# 2.0's build at 1c0a8cc)
RECOVER_GRADE := $(GRADE_BUILD)/recovered
RECOVER_GRADE_SLICE_RESULTS := $(GRADE_BUILD)/slice/results/asap7/rse_slice/recovered
RECOVER_GRADE_TOP_RESULTS := $(abspath $(GRADE_BUILD))/top/work/results/asap7/rse_top/recovered
RECOVER_GRADE_SLICE_SIGNOFF ?= $(BUILD)/signoff/rse_slice_1100_recovered
RECOVER_GRADE_TOP_SIGNOFF ?= $(BUILD)/signoff/rse_top_1100_recovered

.PHONY: handoff-release-2.1

handoff-release-2.1: recover-top-ready
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rse_slice $(HANDOFF)/rse_top $(HANDOFF)/cells
	cp $(RECOVER_GRADE_SLICE_RESULTS)/6_final.odb $(HANDOFF)/rse_slice/rse_slice.odb
	cp $(RECOVER_GRADE)/slice/rse_slice.gds $(RECOVER_GRADE)/slice/rse_slice.def $(HANDOFF)/rse_slice/
	cp $(RECOVER_GRADE)/slice/views/rse_slice.lef $(RECOVER_GRADE)/slice/views/rse_slice_*.lib \
	  $(RECOVER_GRADE)/slice/views/rse_slice.v $(HANDOFF)/rse_slice/
	for corner in ss tt ff; do \
	  cp $(RECOVER_GRADE_SLICE_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_slice/rse_slice_$$corner.spef \
	  || exit 1; done
	cp $(RECOVER_GRADE_TOP_RESULTS)/6_final.odb $(HANDOFF)/rse_top/rse_top.odb
	cp $(RECOVER_GRADE)/top/rse_top.gds $(RECOVER_GRADE)/top/rse_top.def $(HANDOFF)/rse_top/
	cp $(RECOVER_GRADE)/top/level_views/rse_top.lef $(RECOVER_GRADE)/top/level_views/rse_top_*.lib \
	  $(RECOVER_GRADE)/top/level_views/rse_top.v $(HANDOFF)/rse_top/
	for corner in ss tt ff; do \
	  cp $(RECOVER_GRADE_TOP_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(HANDOFF)/rse_top/rse_top_$$corner.spef \
	  || exit 1; done
	$(GRADE_MAKE) recover-handoff-sdc
	cp $(GRADE_BUILD)/cells/approved.txt $(GRADE_BUILD)/cells/cells.tsv $(HANDOFF)/cells/
	tclsh scripts/census.tcl -cells $(GRADE_BUILD)/cells -top rse_slice -out $(HANDOFF)/rse_slice/census.txt \
	  $(HANDOFF)/rse_slice/rse_slice.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_slice/census.txt
	tclsh scripts/census.tcl -cells $(GRADE_BUILD)/cells -top rse_top -block rse_slice -out $(HANDOFF)/rse_top/census.txt \
	  $(HANDOFF)/rse_top/rse_top.v || grep -q '^CENSUS FAIL$$' $(HANDOFF)/rse_top/census.txt
	python3 scripts/manifest.py $(HANDOFF) '$(GRADE_HANDOFF_RUN)' flow/1100/release_2.0_manifest.tsv 'release 2.0'

# release 2.0 beside release 2.1, logic cells by threshold, for the documents
.PHONY: recover-pictures
RECOVER_PICTURE_LEFS = $(subst $(space),$(comma),$(strip $(filter-out %tech_1x_201209.lef,$(SLICE_LEFS))))
space := $(subst ,, )
comma := ,

recover-pictures:
	@mkdir -p doc/images $(RECOVER_GRADE)
	python3 scripts/threshold_map.py $(RECOVER_GRADE)/slice_vt.ppm 600 '$(RECOVER_PICTURE_LEFS)' \
	  $(GRADE_BUILD)/slice/final/rse_slice.def $(RECOVER_GRADE)/slice/rse_slice.def
	python3 flow/slice/image_palette.py $(RECOVER_GRADE)/slice_vt.ppm doc/images/rse_slice_1100_recovered_vt.png
	python3 scripts/threshold_map.py $(RECOVER_GRADE)/top_vt.ppm 900 '$(RECOVER_PICTURE_LEFS),$(GRADE_BUILD)/slice/views/rse_slice.lef' \
	  $(GRADE_BUILD)/top/final/rse_top.def $(RECOVER_GRADE)/top/rse_top.def
	python3 flow/slice/image_palette.py $(RECOVER_GRADE)/top_vt.ppm doc/images/rse_top_1100_recovered_vt.png
