# release 2.2 bench: the patched testbench on the mended sources, and with
# release 2.1's arbiter in their place, where the floor cases must fail

FLOOR_BENCH_DIR := $(FLOOR_DIR)/tb
FLOOR_OLD_ARBITER_DIR := $(FLOOR_DIR)/tb_old_arbiter
FLOOR_RELEASE_RUNS := $(filter-out sustained,$(BENCH_RUNS))
FLOOR_NEW_RUNS := floor_slice floor_top
FLOOR_OLD_ARBITER_RUNS := $(FLOOR_NEW_RUNS) reserve
FLOOR_BENCH_FILES = $(addprefix $(FLOOR_SRC)/,$(BENCH_RTL) $(BENCH_SOURCES))
FLOOR_OLD_ARBITER_FILES = $(patsubst $(FLOOR_SRC)/rtl/slice/rse_arbiter.v,$(ECO_SRC)/rtl/slice/rse_arbiter.v,$(FLOOR_BENCH_FILES))

.PHONY: floor-bench floor-bench-old-arbiter

# the release's design files run the bench at the 1,100 MHz grade's period
floor-bench floor-bench-old-arbiter: BENCH_PERIOD_NS := 0.909

$(FLOOR_BENCH_DIR)/verilator/Vrse_tb: $(FLOOR_DIR)/src.hash
	$(call eco_bench_build,$(FLOOR_BENCH_DIR),$(FLOOR_BENCH_FILES))

$(FLOOR_OLD_ARBITER_DIR)/verilator/Vrse_tb: $(FLOOR_DIR)/src.hash
	$(call eco_bench_build,$(FLOOR_OLD_ARBITER_DIR),$(FLOOR_OLD_ARBITER_FILES))

floor-bench: $(FLOOR_BENCH_DIR)/verilator/Vrse_tb
	@failed=""; \
	for run in $(FLOOR_RELEASE_RUNS) $(FLOOR_NEW_RUNS); do \
	  $(call eco_bench_run,$(FLOOR_BENCH_DIR)); \
	  if [ $$passed = 1 ]; then \
	    printf '%-16s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-16s FAIL %6.2f s\n' $$run $$seconds; failed="$$failed $$run"; \
	  fi; \
	done; \
	grep -h '^FIGURE floor_' $(addprefix $(FLOOR_BENCH_DIR)/,$(addsuffix .log,$(FLOOR_NEW_RUNS))) || true; \
	if [ -n "$$failed" ]; then echo "floor-bench: failing runs:$$failed"; exit 1; fi; \
	echo "floor-bench: every run passed"

# the floor cases and reserve must fail with a mismatch on release 2.1's
# arbiter; a pass, a crash or a time-out fails this check
floor-bench-old-arbiter: $(FLOOR_OLD_ARBITER_DIR)/verilator/Vrse_tb
	@wrong=""; \
	for run in $(FLOOR_OLD_ARBITER_RUNS); do \
	  $(call eco_bench_run,$(FLOOR_OLD_ARBITER_DIR)); \
	  if [ $$passed = 0 ] && grep -q '^MISMATCH' $(FLOOR_OLD_ARBITER_DIR)/$$run.log; then \
	    printf '%-16s FAIL %6.2f s, as it must\n' $$run $$seconds; \
	    grep -e '^FIGURE floor_' -e '^MISMATCH' -e '^BENCH FAIL' $(FLOOR_OLD_ARBITER_DIR)/$$run.log | sed 's/^/  /' || true; \
	  else \
	    printf '%-16s %s %6.2f s\n' $$run $$([ $$passed = 1 ] && echo pass || echo 'ended without a mismatch') $$seconds; \
	    tail -n 3 $(FLOOR_OLD_ARBITER_DIR)/$$run.log | sed 's/^/  /'; wrong="$$wrong $$run"; \
	  fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "floor-bench-old-arbiter: not refused on release 2.1's arbiter:$$wrong"; exit 1; fi; \
	echo "floor-bench-old-arbiter: the floor cases and reserve fail on release 2.1's arbiter"
