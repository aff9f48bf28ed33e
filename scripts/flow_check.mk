FLOW_CHECK_DIR := $(BUILD)/flowcheck
FLOW_CHECK_PENDING ?= signoff/pending
FLOW_CHECK_THREADS := 2
FLOW_CHECK_STAGES := floorplan 2_floorplan.odb place 3_place.odb place 3_6_place_repair_timing.odb \
  cts 4_cts.odb grt 5_1_grt.odb route 5_route.odb final 6_final.odb
CLOCK_DIR := $(BUILD)/clock

.PHONY: flow-check flow-check-slice flow-check-top flow-check-fault clock-report clock-report-slice clock-report-top

flow-check: flow-check-slice flow-check-top

# the verdict file, not the exit status, decides, so that a run that stops early fails
define flow_check_verdict
	@grep -E '^(flow_check|FLOW CHECK)' $(FLOW_CHECK_DIR)/$(1).log || true
	@tail -n 1 $(FLOW_CHECK_DIR)/$(1).txt 2>/dev/null | grep -qx "FLOW CHECK PASS" || \
	  { echo "flow-check-$(1): failed, see $(FLOW_CHECK_DIR)/$(1).log"; exit 1; }
endef

flow-check-slice: $(CELLS_APPROVED)
	@mkdir -p $(FLOW_CHECK_DIR)
	@rm -f $(FLOW_CHECK_DIR)/slice.txt
	-@FLOW_CHECK_LEVEL=slice FLOW_CHECK_DIR=$(abspath $(FLOW_CHECK_DIR)) FLOW_CHECK_PENDING=$(FLOW_CHECK_PENDING) \
	  FLOW_CHECK_STAGES='$(FLOW_CHECK_STAGES)' \
	  FLOW_CHECK_MODES='func $(CONSTRAINTS)/rse_slice.func.sdc shift $(CONSTRAINTS)/rse_slice.shift.sdc' \
	  FLOW_CHECK_CENSUS='-cells $(CELLS_DIR) -top rse_slice' \
	  FLOW_CHECK_ROUTE_LOG=$(abspath $(SLICE_BUILD))/logs/asap7/rse_slice/base/5_2_route.log \
	  $(SLICE_FLOW) NUM_CORES=$(FLOW_CHECK_THREADS) LOG_DIR=$(abspath $(FLOW_CHECK_DIR)) \
	  run RUN_SCRIPT=$(abspath scripts/flow_check.tcl) RUN_LOG_NAME_STEM=slice > /dev/null 2>&1
	$(call flow_check_verdict,slice)

flow-check-top: $(CELLS_APPROVED)
	@mkdir -p $(FLOW_CHECK_DIR)
	@rm -f $(FLOW_CHECK_DIR)/top.txt
	-@FLOW_CHECK_LEVEL=top FLOW_CHECK_DIR=$(abspath $(FLOW_CHECK_DIR)) FLOW_CHECK_PENDING=$(FLOW_CHECK_PENDING) \
	  FLOW_CHECK_STAGES='$(FLOW_CHECK_STAGES)' \
	  FLOW_CHECK_MODES='func $(CONSTRAINTS)/rse_top.func.sdc shift $(CONSTRAINTS)/rse_top.shift.sdc' \
	  FLOW_CHECK_CENSUS='-cells $(CELLS_DIR) -top rse_top -block rse_slice' \
	  FLOW_CHECK_ROUTE_LOG=$(TOP_LOGS)/5_2_route.log \
	  $(TOP_ORFS) NUM_CORES=$(FLOW_CHECK_THREADS) LOG_DIR=$(abspath $(FLOW_CHECK_DIR)) \
	  run RUN_SCRIPT=$(abspath scripts/flow_check.tcl) RUN_LOG_NAME_STEM=top > /dev/null 2>&1
	$(call flow_check_verdict,top)

# two overlapping macros in a placed DEF, and a pending row for a check that
# placement never judges: both must fail the check
FLOW_CHECK_FAULT := $(FLOW_CHECK_DIR)/fault

flow-check-fault: $(CELLS_APPROVED)
	@mkdir -p $(FLOW_CHECK_FAULT)
	@rm -f $(FLOW_CHECK_FAULT)/slice.txt
	-@FLOW_CHECK_LEVEL=slice FLOW_CHECK_DIR=$(abspath $(FLOW_CHECK_FAULT)) \
	  FLOW_CHECK_PENDING=tests/cases/flow_check_pending \
	  FLOW_CHECK_DEF=$(abspath tests/cases/flow_check_macro_overlap.def) FLOW_CHECK_STAGE=place \
	  FLOW_CHECK_MODES='func tests/cases/flow_check_macro_overlap.sdc' \
	  FLOW_CHECK_CENSUS='-cells $(CELLS_DIR) -top rse_slice' \
	  FLOW_CHECK_ROUTE_LOG=/dev/null \
	  $(SLICE_FLOW) NUM_CORES=$(FLOW_CHECK_THREADS) LOG_DIR=$(abspath $(FLOW_CHECK_FAULT)) \
	  run RUN_SCRIPT=$(abspath scripts/flow_check.tcl) RUN_LOG_NAME_STEM=slice > /dev/null 2>&1
	@test -s $(FLOW_CHECK_FAULT)/slice.txt || { echo "flow-check-fault: the check left no verdict"; exit 1; }
	@if grep -qx "FLOW CHECK PASS" $(FLOW_CHECK_FAULT)/slice.txt; then \
	  echo "flow-check-fault: the overlapping macros were accepted"; exit 1; fi
	@grep "FAIL flow_slice_macro 1 of 2 macros illegal, not listed" $(FLOW_CHECK_FAULT)/slice.txt || \
	  { echo "flow-check-fault: the overlap was not reported"; cat $(FLOW_CHECK_FAULT)/slice.log; exit 1; }
	@grep -q "u_ctx_data0 overlaps u_ctx_data1" $(FLOW_CHECK_FAULT)/slice.log || \
	  { echo "flow-check-fault: the overlapping pair was not named"; exit 1; }
	@grep "FAIL flow_slice_drc in tests/cases/flow_check_pending is no key" $(FLOW_CHECK_FAULT)/slice.txt || \
	  { echo "flow-check-fault: the stale row was accepted"; exit 1; }
	@echo "flow-check-fault: refused as expected"

clock-report: clock-report-slice clock-report-top

define clock_report_verdict
	@test -s $(CLOCK_DIR)/$(1).txt || { echo "clock-report-$(1): no report, see $(CLOCK_DIR)/$(1).log"; \
	  grep '^clock_report' $(CLOCK_DIR)/$(1).log; exit 1; }
	@head -n 6 $(CLOCK_DIR)/$(1).txt
endef

clock-report-slice:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/slice.txt
	-@CLOCK_LEVEL=slice CLOCK_REPORT=$(abspath $(CLOCK_DIR))/slice.txt CLOCK_STAGES='$(FLOW_CHECK_STAGES)' \
	  CLOCK_SDC=$(CONSTRAINTS)/rse_slice.func.sdc \
	  $(SLICE_FLOW) NUM_CORES=$(FLOW_CHECK_THREADS) LOG_DIR=$(abspath $(CLOCK_DIR)) \
	  run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=slice > /dev/null 2>&1
	$(call clock_report_verdict,slice)

clock-report-top:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/top.txt
	-@CLOCK_LEVEL=top CLOCK_REPORT=$(abspath $(CLOCK_DIR))/top.txt CLOCK_STAGES='$(FLOW_CHECK_STAGES)' \
	  CLOCK_SDC=$(CONSTRAINTS)/rse_top.func.sdc \
	  $(TOP_ORFS) NUM_CORES=$(FLOW_CHECK_THREADS) LOG_DIR=$(abspath $(CLOCK_DIR)) \
	  run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=top > /dev/null 2>&1
	$(call clock_report_verdict,top)
