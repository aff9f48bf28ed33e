POPPY ?= poppy
SIMULATION_DIR ?= build/tb/poppy
POPPY_DIR ?= $(SIMULATION_DIR)
SIMULATION_PERIOD_NS ?= 0.952
POPPY_RUNS := workload idle random fill burst errors stale registers reserve reset_core reset_reg reset_both
SIMULATION_RTL ?= $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v) $(wildcard sim/*.v)
POPPY_RTL := $(SIMULATION_RTL)
POPPY_FLAGS := --timescale 1ns/1ps --threads 3 --build-threads 3 --cache $(POPPY_DIR)/cache

.PHONY: bench-poppy xcheck xcheck-fault

$(POPPY_DIR)/rtl.f: $(POPPY_RTL)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(POPPY_RTL) > $@

bench-poppy: $(POPPY_DIR)/rtl.f
	@failed=""; \
	for run in $(POPPY_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(POPPY_DIR)/rtl.f tb/rse_model_pkg.sv tb/rse_tb.sv --top rse_tb $(POPPY_FLAGS) \
	    +test=$$run +period_ns=$(SIMULATION_PERIOD_NS) > $(POPPY_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^poppy: warning' $(POPPY_DIR)/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-12s pass %6.2f s\n' $$run $$(echo "$$end - $$start" | bc); \
	  else \
	    printf '%-12s FAIL %6.2f s\n' $$run $$(echo "$$end - $$start" | bc); failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi

xcheck: $(POPPY_DIR)/rtl.f
	$(POPPY) sim -f $(POPPY_DIR)/rtl.f tb/rse_xcheck_tb.sv --top rse_xcheck_tb $(POPPY_FLAGS) > $(POPPY_DIR)/xcheck.log 2>&1; \
	status=$$?; tail -n 3 $(POPPY_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(POPPY_DIR)/xcheck.log

# with both resets left high the control outputs stay unknown, and the check must fail
xcheck-fault: $(POPPY_DIR)/rtl.f
	@if $(POPPY) sim -f $(POPPY_DIR)/rtl.f tb/rse_xcheck_tb.sv --top rse_xcheck_tb $(POPPY_FLAGS) +skip_reset \
	  > $(POPPY_DIR)/xcheck_fault.log 2>&1 && grep -qx 'BENCH PASS' $(POPPY_DIR)/xcheck_fault.log; then \
	  echo "xcheck-fault: a design never reset passed"; exit 1; fi
	@grep -m1 'unknown' $(POPPY_DIR)/xcheck_fault.log
	@echo "xcheck-fault: refused as expected"

# scan shift bench, compiled and run at once in four states
SCAN_SIMULATOR = $(POPPY) sim --timescale 1ns/1ps --threads 3 --build-threads 3

# idle-power bench with SAIF tracing; poppy verilate rather than poppy sim,
# whose SAIF counts high and low time differently (README.rst)
POWER_BENCH_BUILD = $(POPPY) verilate --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --trace-saif --trace-underscore
