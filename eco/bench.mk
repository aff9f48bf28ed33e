# release 1.2 bench: the patched testbench on the patched sources, and on the
# release register block of the slice, where the new runs must fail

ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_OLD_SLICE_DIR := $(ECO_DIR)/tb_old_slice
ECO_NEW_RUNS := errors_write errors_broadcast
ECO_OLD_SLICE_RUNS := errors $(ECO_NEW_RUNS)
ECO_BENCH_JOBS ?= 3
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_RTL) $(BENCH_SOURCES))
ECO_OLD_SLICE_FILES = $(patsubst $(ECO_SRC)/rtl/slice/rse_slice_regs.v,rtl/slice/rse_slice_regs.v,$(ECO_BENCH_FILES))

.PHONY: eco-bench eco-bench-old-slice

# the C++ is split into functions of at most 1,000 statements and built at
# -O1, because the run tasks make one coroutine that took over half an hour
# to compile at the release bench's settings
define eco_bench_build
	@mkdir -p $(1)/verilator
	verilator --binary --timing -j $(ECO_BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module rse_tb -Mdir $(1)/verilator -o Vrse_tb $(2) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

# one run in folder $(1); it passes on a last line BENCH PASS with no BENCH FAIL
define eco_bench_run
	start=$$(date +%s.%N); \
	$(1)/verilator/Vrse_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$run.log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(1)/$$run.log | tail -n 1 || true); \
	passed=0; \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then passed=1; fi
endef

$(ECO_BENCH_DIR)/verilator/Vrse_tb: $(ECO_DIR)/src.hash
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_BENCH_FILES))

$(ECO_OLD_SLICE_DIR)/verilator/Vrse_tb: $(ECO_DIR)/src.hash rtl/slice/rse_slice_regs.v
	$(call eco_bench_build,$(ECO_OLD_SLICE_DIR),$(ECO_OLD_SLICE_FILES))

eco-bench: $(ECO_BENCH_DIR)/verilator/Vrse_tb
	@failed=""; \
	for run in $(BENCH_RUNS) $(ECO_NEW_RUNS); do \
	  $(call eco_bench_run,$(ECO_BENCH_DIR)); \
	  if [ $$passed = 1 ]; then \
	    printf '%-16s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-16s FAIL %6.2f s\n' $$run $$seconds; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench: failing runs:$$failed"; exit 1; fi; \
	echo "eco-bench: every run passed"

# the new runs must fail with a mismatch on the release slice; a pass, a crash
# or a time-out fails this check
eco-bench-old-slice: $(ECO_OLD_SLICE_DIR)/verilator/Vrse_tb
	@wrong=""; \
	for run in $(ECO_OLD_SLICE_RUNS); do \
	  $(call eco_bench_run,$(ECO_OLD_SLICE_DIR)); \
	  if [ $$passed = 0 ] && grep -q '^MISMATCH' $(ECO_OLD_SLICE_DIR)/$$run.log; then \
	    printf '%-16s FAIL %6.2f s, as it must\n' $$run $$seconds; \
	    grep -m 2 -e '^MISMATCH' -e '^BENCH FAIL' $(ECO_OLD_SLICE_DIR)/$$run.log | sed 's/^/  /' || true; \
	  else \
	    printf '%-16s %s %6.2f s\n' $$run $$([ $$passed = 1 ] && echo pass || echo 'ended without a mismatch') $$seconds; \
	    tail -n 3 $(ECO_OLD_SLICE_DIR)/$$run.log | sed 's/^/  /'; wrong="$$wrong $$run"; \
	  fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "eco-bench-old-slice: not refused on the release slice:$$wrong"; exit 1; fi; \
	echo "eco-bench-old-slice: both new runs fail on the release slice"
