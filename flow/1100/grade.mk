# release 2.0: release 1.2's design laid out again at 1,100 MHz, in a build
# folder of its own, so that no file or variable of the 1,050 MHz build changes

GRADE_BUILD := $(BUILD)/1100
GRADE_RTL_TOP = $(sort $(wildcard $(ECO_SRC)/rtl/top/*.v))
GRADE_RTL_ALL = $(ECO_RTL_COMMON) $(ECO_RTL_SLICE) $(GRADE_RTL_TOP) $(wildcard sim/*.v)

# every target of the flows and checks, run in the grade's folder with its
# constraints, flow settings and the patched RTL
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) CONSTRAINTS=constraints/1100 \
  SLICE_CONFIG=flow/1100/slice.mk SLICE_CONFIG_FILES='flow/slice/config.mk flow/1100/slice.mk' \
  SLICE_REPORT_SCRIPT=flow/1100/slice_report.tcl \
  TOP_CONFIG=flow/1100/top.mk TOP_CONFIG_FILES='flow/top/config.mk flow/1100/top.mk' \
  RTL_COMMON='$(ECO_RTL_COMMON)' RTL_SLICE='$(ECO_RTL_SLICE)' RTL_TOP='$(GRADE_RTL_TOP)' \
  BENCH_RTL='$(GRADE_RTL_ALL)' BENCH_SOURCES='$(ECO_SRC)/tb/rse_model_pkg.sv $(ECO_SRC)/tb/rse_tb.sv' \
  SIMULATION_RTL='$(GRADE_RTL_ALL)' BENCH_PERIOD_NS=0.909 POPPY_PERIOD_NS=0.909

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

# one changed component must be refused
release-top-guard-fault: $(TOP_FINAL)/rse_top.gds
	@mkdir -p $(GRADE_BUILD)/guard_fault
	sed '0,/^    - FILLER_/s/ N ;$$/ FN ;/' $(RELEASE_TOP_DEF) > $(GRADE_BUILD)/guard_fault/rse_top.def
	@if $(MAKE) --no-print-directory release-top-guard RELEASE_TOP_DEF=$(GRADE_BUILD)/guard_fault/rse_top.def \
	  > $(GRADE_BUILD)/guard_fault/guard.log 2>&1; then \
	  echo "release-top-guard-fault: a changed DEF was accepted"; exit 1; fi
	@grep 'release-top-guard: FAIL' $(GRADE_BUILD)/guard_fault/guard.log
	@echo "release-top-guard-fault: refused as expected"
