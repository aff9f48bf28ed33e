# endpoint slacks of the slice alone against each of its copies in the flat
# run, and of the top's own endpoints with the slices' views against flat

ENDPOINT_BUILD := $(BUILD)/endpoints
ENDPOINT_SLICE_CHECKS ?= ss_func.setup ff_func.hold ff_shift.hold ss_func.hold ss_shift.hold
ENDPOINT_TOP_CHECKS ?= ss_func.setup ff_func.hold
ENDPOINT_TOP := $(abspath $(TOP_RESULTS))/6_final
ENDPOINT_VIEWS := $(abspath $(SLICE_VIEWS))
ENDPOINT_ALONE = ENDPOINT_TIMER_SETTINGS=$(TIMER_SETTINGS) $(LAYOUT_TOOL) -no_init -exit -threads 2 scripts/endpoint_slack.tcl

# each session must end well and list both checks; its log is printed when not
define endpoint_listed
	grep -q '^endpoint_slack: setup .* written' $(1) && grep -q '^endpoint_slack: hold .* written' $(1) \
	  || { tail -20 $(1); echo "endpoint_diff: FAIL $(2) gave no endpoint list"; exit 1; }
endef

.PHONY: endpoint-diff

endpoint-diff:
	@mkdir -p $(ENDPOINT_BUILD)/alone $(ENDPOINT_BUILD)/flat
	@for file in $(ENDPOINT_TOP).odb $(ENDPOINT_TOP).spef $(ENDPOINT_VIEWS)/rse_slice.v; do \
	  [ -f $$file ] || { echo "endpoint_diff: FAIL no $$file"; exit 1; }; done
	@if [ $(ENDPOINT_VIEWS)/rse_slice.v -ot $(abspath $(SLICE_RESULTS))/6_final.odb ]; then \
	  echo "endpoint_diff: FAIL the slice's views are older than its final database"; exit 1; fi
	@FLAT_STEP=prepare FLAT_OUTPUT=$(ENDPOINT_BUILD)/flat FLAT_TOP_DATABASE=$(ENDPOINT_TOP).odb FLAT_TOP_SPEF=$(ENDPOINT_TOP).spef \
	  FLAT_LIBS="$(call checks_libs,SS) $(ENDPOINT_VIEWS)/rse_slice_ss.lib" $(FLAT_TIMING) > $(ENDPOINT_BUILD)/flat/prepare.log 2>&1 \
	  || { tail -20 $(ENDPOINT_BUILD)/flat/prepare.log; echo "endpoint_diff: FAIL the top netlist was not written"; exit 1; }
	@for corner in ss ff; do \
	  case $$corner in ss) libs="$(call checks_libs,SS)";; ff) libs="$(call checks_libs,FF)";; esac; \
	  for mode in func shift; do \
	    name=$${corner}_$$mode; \
	    ENDPOINT_CHECKS="setup hold" ENDPOINT_OUTPUT=$(ENDPOINT_BUILD)/alone/$$name ENDPOINT_LIBS="$$libs $(POWER_SRAM_LIBS)" \
	      ENDPOINT_NETLIST=$(ENDPOINT_VIEWS)/rse_slice.v ENDPOINT_SPEF=$(ENDPOINT_VIEWS)/rse_slice_$$corner.spef \
	      ENDPOINT_SDC=$(CONSTRAINTS)/rse_slice.$$mode.sdc $(ENDPOINT_ALONE) > $(ENDPOINT_BUILD)/alone/$$name.log 2>&1 && \
	    $(call endpoint_listed,$(ENDPOINT_BUILD)/alone/$$name.log,the slice alone at $$corner $$mode); \
	    FLAT_ENDPOINTS="setup hold" FLAT_STEP=views FLAT_OUTPUT=$(ENDPOINT_BUILD)/flat FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      FLAT_LIBS="$$libs $(ENDPOINT_VIEWS)/rse_slice_$$corner.lib" FLAT_TOP_SPEF=$(ENDPOINT_TOP).spef FLAT_CLOCK_TREE=1 \
	      FLAT_SDC=$(CONSTRAINTS)/rse_top.$$mode.sdc $(FLAT_TIMING) > $(ENDPOINT_BUILD)/flat/$$name.views.log 2>&1 && \
	    $(call endpoint_listed,$(ENDPOINT_BUILD)/flat/$$name.views.log,the top with the slices' views at $$corner $$mode); \
	    FLAT_ENDPOINTS="setup hold" FLAT_STEP=time FLAT_OUTPUT=$(ENDPOINT_BUILD)/flat FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      FLAT_LIBS="$$libs $(POWER_SRAM_LIBS)" FLAT_SLICE_NETLIST=$(ENDPOINT_VIEWS)/rse_slice.v \
	      FLAT_SLICE_SPEF=$(ENDPOINT_VIEWS)/rse_slice_$$corner.spef FLAT_TOP_SPEF=$(ENDPOINT_TOP).spef FLAT_CLOCK_TREE=1 \
	      FLAT_SDC=$(CONSTRAINTS)/rse_top.$$mode.sdc FLAT_SLICE_SDC=$(CONSTRAINTS)/rse_slice.sdc \
	      $(FLAT_TIMING) > $(ENDPOINT_BUILD)/flat/$$name.log 2>&1 && \
	    $(call endpoint_listed,$(ENDPOINT_BUILD)/flat/$$name.log,the flat run at $$corner $$mode); \
	    grep -h '^endpoint_slack: ' $(ENDPOINT_BUILD)/alone/$$name.log $(ENDPOINT_BUILD)/flat/$$name.views.log $(ENDPOINT_BUILD)/flat/$$name.log \
	      | sed "s/^endpoint_slack: /endpoint_slack: $$corner $$mode /"; \
	  done; \
	done
	@python3 scripts/endpoint_diff.py $(ENDPOINT_BUILD) 8 "$(ENDPOINT_SLICE_CHECKS)" "$(ENDPOINT_TOP_CHECKS)" > $(ENDPOINT_BUILD)/diff.txt \
	  || { cat $(ENDPOINT_BUILD)/diff.txt; exit 1; }
	@cat $(ENDPOINT_BUILD)/diff.txt
