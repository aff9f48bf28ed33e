# release 1.2: the change of ERRORS as an ECO on release 1.1's routed slice

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASE_SOURCES := $(sort $(wildcard rtl/*/*.v) $(wildcard tb/*.sv) $(wildcard tb/*.mk) $(wildcard sim/*.v))
ECO_SYNTH_SLICE := $(ECO_DIR)/synth/rse_slice/synth.v
ECO_CONE := $(ECO_DIR)/cone/synth.v

.PHONY: eco-src

eco-src: $(ECO_DIR)/src.hash

# the release's sources copied under build/ and patched there; redone when
# the hash of a source or a patch changes
$(ECO_DIR)/src.hash: FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_RELEASE_SOURCES) $(ECO_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SRC) ]; then rm $@.new; else \
	  rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && \
	  cp --parents $(ECO_RELEASE_SOURCES) $(ECO_SRC).new/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	  done && \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && mv $@.new $@ && \
	  echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"; \
	fi

# the ECO's layout: release 1.1's routed slice, rebuilt by the release's own
# flow, changed by eco/eco.tcl in a flow variant of its own
ECO_RESULTS := $(SLICE_BUILD)/results/asap7/rse_slice/eco
ECO_LOGS := $(SLICE_BUILD)/logs/asap7/rse_slice/eco
ECO_REPORTS := $(SLICE_BUILD)/reports/asap7/rse_slice/eco
ECO_FINAL := $(ECO_DIR)/slice/final
ECO_VIEWS := $(ECO_DIR)/slice/views
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SLICE_FLOW = $(SLICE_FLOW) FLOW_VARIANT=eco
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 10
ECO_RELEASE_DEF ?= $(SLICE_FINAL)/rse_slice.def

# release 1.1's routed slice, named apart from SLICE_RESULTS, which the
# checks on release 1.2 set to the ECO's results
ECO_BASE_RESULTS := $(SLICE_BUILD)/results/asap7/rse_slice/base

.PHONY: eco-guard eco-guard-fault eco-layout eco-final eco-views eco-top

# the ECO starts only from the slice that release 1.1 signed off
define eco_guard
	@actual=$$(sha256sum < $(1) | cut -d' ' -f1); expected=$$(cut -d' ' -f1 eco/rse_slice.def.sha256); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "eco-guard: FAIL $(1) has SHA-256 $$actual, release 1.1's is $$expected"; exit 1; fi; \
	echo "eco-guard: $(1) is release 1.1's slice ($$expected)"
endef

eco-guard: $(SLICE_FINAL)/rse_slice.gds
	$(call eco_guard,$(ECO_RELEASE_DEF))

# one changed component must stop the ECO
eco-guard-fault: $(SLICE_FINAL)/rse_slice.gds
	@mkdir -p $(ECO_DIR)/guard_fault
	sed '0,/^    - FILLER_/s/ N ;$$/ FN ;/' $(ECO_RELEASE_DEF) > $(ECO_DIR)/guard_fault/rse_slice.def
	@if $(MAKE) --no-print-directory eco-guard ECO_RELEASE_DEF=$(ECO_DIR)/guard_fault/rse_slice.def \
	  > $(ECO_DIR)/guard_fault/guard.log 2>&1; then \
	  echo "eco-guard-fault: a changed DEF was accepted"; exit 1; fi
	@grep 'eco-guard: FAIL' $(ECO_DIR)/guard_fault/guard.log
	@echo "eco-guard-fault: refused as expected"

$(ECO_STAMPS)/layout: $(ECO_CONE) $(SLICE_FINAL)/rse_slice.gds FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call slice_stamp,$@,eco/eco.tcl $(ECO_CONE) eco/rse_slice.def.sha256 $(ECO_RELEASE_DEF) \
	  flow/slice/modes.tcl flow/slice/route_layers.tcl constraints/rse_slice.func.sdc constraints/rse_slice.shift.sdc \
	  $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.spef)

$(ECO_STAMPS)/final: $(ECO_STAMPS)/layout FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call slice_stamp,$@,$(SLICE_FINAL_INPUTS),$<)

$(ECO_STAMPS)/views: $(ECO_STAMPS)/final FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call slice_stamp,$@,$(SLICE_VIEWS_INPUTS),$<)

eco-layout: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_FINAL)/rse_slice.gds
eco-views: $(ECO_VIEWS)/rse_slice.lef

# gates added, placed, repaired and routed on release 1.1's routed slice
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/layout
	$(call eco_guard,$(ECO_RELEASE_DEF))
	@mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_RESULTS)/6_*
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ECO_SLICE_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_CONE=$(abspath $(ECO_CONE)) ECO_SPEF=$(abspath $(ECO_BASE_RESULTS))/6_final.spef \
	  ECO_MODES=$(abspath flow/slice/modes.tcl) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	@test -s $@ || { echo "eco-layout: FAIL, no database written; see $(ECO_LOGS)/5_eco.log"; exit 1; }
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc

# extraction, final timing at both corners and the merged GDS, as for the release
$(ECO_FINAL)/rse_slice.gds: $(ECO_STAMPS)/final $(ECO_RESULTS)/5_route.odb
	$(ECO_SLICE_FLOW) do-final
	$(ECO_SLICE_FLOW) do-gds
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/rse_slice.def
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_RESULTS)/6_final.v: $(ECO_FINAL)/rse_slice.gds

$(ECO_VIEWS)/rse_slice.lef: $(ECO_STAMPS)/views $(ECO_FINAL)/rse_slice.gds
	@mkdir -p $(ECO_VIEWS)
	for corner in SS TT FF; do \
	  $(ECO_SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_slice VIEW_SDC=$(abspath $(SLICE_SDC)) \
	    VIEWS_DIR=$(abspath $(ECO_VIEWS)) || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/rse_slice.v

# the top: its release layout, unchanged, with the ECO slice's GDS merged in
# and its timing views written again against the ECO slice's
ECO_TOP := $(ECO_DIR)/top
ECO_TOP_RESULTS := $(TOP_WORK)/results/asap7/rse_top/eco
ECO_TOP_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco ADDITIONAL_GDS=$(abspath $(ECO_FINAL))/rse_slice.gds
ECO_TOP_LEVEL_VIEWS := $(abspath $(ECO_TOP))/level_views
ECO_TOP_SLICE_LIBS := SS $(abspath $(ECO_VIEWS))/rse_slice_ss.lib \
	TT $(abspath $(ECO_VIEWS))/rse_slice_tt.lib FF $(abspath $(ECO_VIEWS))/rse_slice_ff.lib

eco-top: $(ECO_TOP)/start.odb $(ECO_TOP)/rse_top.gds $(ECO_TOP_LEVEL_VIEWS)/rse_top.lef

$(ECO_TOP)/start.odb: $(TOP_FINAL)/rse_top.gds eco/top_start.tcl
	@mkdir -p $(@D)
	START_LEFS='$(TOP_LEFS)' START_DEF=$(TOP_FINAL)/rse_top.def START_DATABASE=$@.new \
	  openroad -no_init -no_splash -exit eco/top_start.tcl > $(ECO_TOP)/start.log 2>&1 || { tail -20 $(ECO_TOP)/start.log; exit 1; }
	mv $@.new $@

$(ECO_TOP_RESULTS)/6_final.odb: $(TOP_FINAL)/rse_top.gds
	@mkdir -p $(@D) $(TOP_WORK)/logs/asap7/rse_top/eco $(TOP_WORK)/reports/asap7/rse_top/eco
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(@D)/

$(ECO_TOP)/rse_top.gds: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_FINAL)/rse_slice.gds
	$(ECO_TOP_ORFS) do-gds
	@mkdir -p $(@D)
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

$(ECO_TOP_LEVEL_VIEWS)/rse_top.lef: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_VIEWS)/rse_slice.lef flow/views.tcl
	@mkdir -p $(ECO_TOP_LEVEL_VIEWS)
	for corner in SS TT FF; do \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_top VIEW_SDC=$(TOP_VIEW_SDC) \
	    VIEW_BLOCK_LIBS='$(ECO_TOP_SLICE_LIBS)' VIEWS_DIR=$(ECO_TOP_LEVEL_VIEWS) || exit 1; \
	done
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_LEVEL_VIEWS)/rse_top.v

# sign-off of release 1.2, one level at a time, the slice first
signoff-slice-eco: eco-views eco-synth
	signoff run signoff/rse_slice_eco.toml -j 8 $(SIGNOFF_ARGS)

signoff-top-eco: signoff-slice-eco eco-top top-final
	signoff run signoff/rse_top_eco.toml -j 8 $(SIGNOFF_ARGS)

# the project's checks on release 1.2: the ECO slice in place of release
# 1.1's, and the patched RTL and bench wherever the checks simulate
ECO_RTL_ALL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.v) $(wildcard $(ECO_SRC)/rtl/slice/*.v) \
  $(wildcard $(ECO_SRC)/rtl/top/*.v)) $(wildcard sim/*.v)
ECO_CHECK_VARIABLES = SLICE_RESULTS=$(abspath $(ECO_RESULTS)) SLICE_VIEWS=$(ECO_VIEWS) SLICE_FINAL=$(ECO_FINAL) \
  HANDOFF_SLICE_VIEWS=$(ECO_VIEWS) TOP_LEVEL_VIEWS=$(ECO_TOP_LEVEL_VIEWS) \
  SLICE_STITCH_REPORT=$(abspath $(SLICE_BUILD))/reports/asap7/rse_slice/base/scan_chains.rpt \
  BENCH_RTL='$(ECO_RTL_ALL)' BENCH_SOURCES='$(ECO_SRC)/tb/rse_model_pkg.sv $(ECO_SRC)/tb/rse_tb.sv' \
  SIMULATION_RTL='$(ECO_RTL_ALL)' SIMULATION_DIR=$(ECO_DIR)/simulation PADS_SIGNOFF=$(BUILD)/signoff/rse_top_eco
ECO_CHECKS := eco-census scan-sim idle-power flat-timing xcheck lef-pins pad-currents model-timing

# the layouts are finished before the checks start: with the variables above
# the release flow's rules name the ECO's files, so make is told that they are
# up to date rather than let it judge them by those rules. The top's flow must
# keep reading the release slice's views, which it was built with
ECO_CHECK_DONE = $(foreach file,$(ECO_STAMPS)/layout $(ECO_STAMPS)/final $(ECO_STAMPS)/views \
  $(ECO_VIEWS)/rse_slice.lef $(ECO_FINAL)/rse_slice.gds $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_final.odb \
  $(abspath $(ECO_RESULTS))/5_route.odb $(abspath $(ECO_RESULTS))/6_final.odb $(ECO_TOP_LEVEL_VIEWS)/rse_top.lef \
  $(ECO_TOP)/start.odb $(ECO_TOP)/rse_top.gds $(ECO_TOP_RESULTS)/6_final.odb \
  $(SLICE_FINAL)/rse_slice.gds $(TOP_FINAL)/rse_top.gds,-o $(file))

.PHONY: eco-checks eco-census eco-picture eco-handoff-check

eco-checks: eco-views eco-top
	$(MAKE) --no-print-directory $(ECO_CHECK_DONE) $(ECO_CHECKS) $(ECO_CHECK_VARIABLES)

# the hand-off SDC of release 1.2 against the project's constraints, once
# make handoff has written it
eco-handoff-check:
	$(MAKE) --no-print-directory $(ECO_CHECK_DONE) handoff-sdc-check $(ECO_CHECK_VARIABLES)

# census of the ECO's routed netlist and of the top's, which is unchanged
eco-census: $(CELLS_APPROVED) $(ECO_VIEWS)/rse_slice.lef
	@mkdir -p $(ECO_DIR)/census
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_slice -out $(ECO_DIR)/census/rse_slice.txt $(ECO_VIEWS)/rse_slice.v
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_top -block rse_slice -out $(ECO_DIR)/census/rse_top.txt \
	  $(ECO_TOP_LEVEL_VIEWS)/rse_top.v

# pictures of the ECO's cells on the slice, for the documents
eco-picture: $(ECO_FINAL)/rse_slice.gds
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) PICTURE_LEFS='$(SLICE_LEFS)' \
	  PICTURE_DEF=$(ECO_FINAL)/rse_slice.def PICTURE_WIDTH=900 PICTURE_FILE=$(ECO_DIR)/eco_slice.png \
	  PICTURE_CLOSE_FILE=$(ECO_DIR)/eco_close.png openroad -no_init -no_splash -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	grep '^picture:' $(ECO_DIR)/picture.log
	cp $(ECO_DIR)/eco_slice.png doc/images/rse_slice_eco.png
	cp $(ECO_DIR)/eco_close.png doc/images/rse_slice_eco_close.png
include eco/bench.mk
