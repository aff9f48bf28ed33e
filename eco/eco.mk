# release 1.2: the change of ERRORS as an ECO on release 1.1's routed slice

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASE_SOURCES := $(sort $(wildcard rtl/*/*.v) $(wildcard tb/*.sv) $(wildcard tb/*.mk) $(wildcard sim/*.v))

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
	  $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef)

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
	cp $(SLICE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ECO_SLICE_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_CONE=$(abspath $(ECO_CONE)) ECO_SPEF=$(abspath $(SLICE_RESULTS))/6_final.spef \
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
