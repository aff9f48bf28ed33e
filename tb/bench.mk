BENCH_DIR ?= build/tb
BENCH_PERIOD_NS ?= 0.952
BENCH_RUNS := workload sustained idle random fill burst errors stale registers reserve reset_core reset_reg reset_both

BENCH_RTL := $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v) $(wildcard sim/*.v)
BENCH_SOURCES := tb/rse_model_pkg.sv tb/rse_tb.sv
BENCH_BINARY := $(BENCH_DIR)/verilator/Vrse_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rse_tb -Mdir $(BENCH_DIR)/verilator -o Vrse_tb \
	  $(BENCH_RTL) $(BENCH_SOURCES)

bench: $(BENCH_BINARY)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    printf '%-12s pass %6.2f s\n' $$run $$(echo "$$end - $$start" | bc); \
	  else \
	    printf '%-12s FAIL %6.2f s\n' $$run $$(echo "$$end - $$start" | bc); failed="$$failed $$run"; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || true; \
	if [ -n "$$failed" ]; then echo "failing runs:$$failed"; exit 1; fi
