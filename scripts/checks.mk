
CHECKS_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECKS_LIBERTY)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
CHECKS_SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_64x256

# layout stages, oldest first; each check takes the newest one that is
# not older than the stage before it
SLICE_STAGES = $(addprefix $(abspath $(SLICE_RESULTS))/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb)
TOP_STAGES = $(addprefix $(TOP_RESULTS)/,3_place.odb 3_6_place_repair_timing.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb)
SLICE_STITCH_REPORT = $(abspath $(SLICE_BUILD))/reports/asap7/rse_slice/base/scan_chains.rpt
TOP_STITCH_REPORT = $(TOP_REPORTS)/3_scan_chains.rpt

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-fault idle-power idle-power-fault idle-power-tree-fault flat-timing flat-timing-fault

# scan shift simulation

SCAN_BUILD := $(BUILD)/scan
SCAN_MODELS := $(SCAN_BUILD)/models

# cell models from the Liberty functions; read_liberty leaves the clock gates
# out, so they get a model of our own
$(SCAN_MODELS)/cells.v: $(call checks_libs,SS) tests/scan/clock_gate.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(call checks_libs,SS); write_verilog -noattr $@.new" > $(@D)/yosys.log 2>&1 \
	  || { cat $(@D)/yosys.log; exit 1; }
	for cell in $$(zcat -f $(call checks_libs,SS) | sed -n 's/^ *cell *(\(ICG[A-Za-z0-9_]*\)).*/\1/p'); do \
	  sed "s/CLOCK_GATE_CELL/$$cell/" tests/scan/clock_gate.v; \
	done > $(@D)/clock_gates.v
	mv $@.new $@

SCAN_SIM = LAYOUT_TOOL='$(LAYOUT_TOOL)' SIMULATOR='$(SCAN_SIMULATOR)' scripts/scan_sim.sh

SCAN_SIM_SLICE = $(SCAN_SIM) rse_slice $(SCAN_BUILD)/slice $(SCAN_MODELS) "$(SLICE_STAGES)" $(SLICE_STITCH_REPORT)

# the top runs with the slice's own netlist in each of its eight places, so
# that the chains passed through are flushed as well
SCAN_SIM_TOP = $(SCAN_SIM) rse_top $(SCAN_BUILD)/top $(SCAN_MODELS) "$(TOP_STAGES)" $(TOP_STITCH_REPORT) $(SCAN_BUILD)/slice

scan-sim-slice: $(SCAN_MODELS)/cells.v
	$(SCAN_SIM_SLICE)

scan-sim-top: $(SCAN_MODELS)/cells.v
	$(SCAN_SIM_TOP)

scan-sim: $(SCAN_MODELS)/cells.v
	@status=0; \
	$(SCAN_SIM_SLICE) || status=1; \
	$(SCAN_SIM_TOP) || status=1; \
	if [ $$status != 0 ]; then echo "scan-sim: FAIL"; exit 1; fi; \
	echo "scan-sim: every chain of both levels passed"

# five faults on the slice, one a chain; each must fail with its own message
# and the three intact chains must pass
scan-sim-fault: $(SCAN_MODELS)/cells.v
	@if $(SCAN_SIM) rse_slice $(SCAN_BUILD)/slice_fault $(SCAN_MODELS) "$(SLICE_STAGES)" $(SLICE_STITCH_REPORT) "" \
	  $(abspath tests/cases/scan_faults.tcl) > $(SCAN_BUILD)/fault.log 2>&1; then \
	  cat $(SCAN_BUILD)/fault.log; echo "scan-sim-fault: the faulty slice passed"; exit 1; fi
	@cat $(SCAN_BUILD)/fault.log
	@for line in 'chain 1: scan_in does not reach scan_out (broken chain)' \
	  'chain 2: scan_out is not inverted, expected inverted after 1653 SDFH flops (wrongly inverted)' \
	  'chain 3: 1652 shifts from scan_in to scan_out, expected 1653 (short chain)' \
	  'chain 5: scan_out is 1 with scan_en low, 0 cycles after it fell' \
	  'chain 6: 1654 shifts from scan_in to scan_out, expected 1653 (long chain)' \
	  '^3 passed, 5 failed$$'; do \
	  grep -q -- "$$line" $(SCAN_BUILD)/fault.log || { echo "scan-sim-fault: missing: $$line"; exit 1; }; \
	done
	@echo "scan-sim-fault: every fault refused, the intact chains passed"

# idle power

POWER_BUILD := $(BUILD)/power
POWER_BENCH := $(POWER_BUILD)/activity/bench/idle_power_trace
BENCH_RTL ?= $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v) $(wildcard sim/*.v)
BENCH_SOURCES ?= tb/rse_model_pkg.sv tb/rse_tb.sv
POWER_SRAM_LIBS := $(foreach sram,$(CHECKS_SRAMS),$(CHECKS_LIBERTY)/$(sram).lib)

# the testbench, built again with SAIF tracing under a wrapper of its own
$(POWER_BENCH): $(BENCH_RTL) $(BENCH_SOURCES) scripts/idle_power_trace.sv
	@mkdir -p $(@D)
	$(POWER_BENCH_BUILD) --top-module idle_power_trace -Mdir $(@D) -o $(@F) \
	  $(BENCH_RTL) $(BENCH_SOURCES) scripts/idle_power_trace.sv > $(POWER_BUILD)/activity/build.log 2>&1 \
	  || { tail -30 $(POWER_BUILD)/activity/build.log; exit 1; }

IDLE_POWER = POWER_BENCH_ARGS=+period_ns=$(BENCH_PERIOD_NS) LAYOUT_TOOL='$(LAYOUT_TOOL)' SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl CELLS_DIR=$(BUILD)/cells \
  scripts/idle_power.sh

# every slice is judged over a window of its own in which it takes a spill, or
# issues and rejoins, in every cycle; the top over the window in which the
# intake takes a spill in every cycle for rotating slices
POWER_DUT := idle_power_trace.bench.dut
POWER_SLICES := $(foreach slice,0 1 2 3 4 5 6 7,u_slice$(slice):sustained_slice$(slice))

# the idle runs also measure each clock's ungated tree, from the clock ports
# named first
idle_power_slice = POWER_TREE_CLOCKS='$(1)' $(IDLE_POWER) rse_slice $(2) $(POWER_BENCH) $(POWER_DUT) "$(3)" \
  "$(SLICE_STAGES)" $(CONSTRAINTS)/rse_slice.func.sdc "$(call checks_libs,SS) $(POWER_SRAM_LIBS)"
IDLE_POWER_SLICE = $(call idle_power_slice,clk,$(POWER_BUILD)/slice,$(POWER_SLICES))
IDLE_POWER_TOP = POWER_TREE_CLOCKS='clk reg_clk' $(IDLE_POWER) rse_top $(POWER_BUILD)/top $(POWER_BENCH) $(POWER_DUT) rse_top:sustained_top \
  "$(TOP_STAGES)" $(CONSTRAINTS)/rse_top.func.sdc "$(call checks_libs,SS) $(abspath $(SLICE_VIEWS))/rse_slice_ss.lib"

idle-power: $(POWER_BENCH)
	@status=0; \
	$(IDLE_POWER_SLICE) || status=1; \
	$(IDLE_POWER_TOP) || status=1; \
	if [ $$status != 0 ]; then echo "idle-power: FAIL"; exit 1; fi; \
	echo "idle-power: every slice and the top within the limit"

# clock gates held open in the idle run must break the limit
idle-power-fault: $(POWER_BENCH)
	@if POWER_FAULT=$(abspath tests/cases/power_gates_open.tcl) $(subst $(POWER_BUILD)/slice,$(POWER_BUILD)/slice_fault,$(IDLE_POWER_SLICE)) \
	  > $(POWER_BUILD)/fault.log 2>&1; then \
	  cat $(POWER_BUILD)/fault.log; echo "idle-power-fault: the open clock gates passed"; exit 1; fi
	@cat $(POWER_BUILD)/fault.log
	@grep -q '^idle_power: rse_slice FAIL$$' $(POWER_BUILD)/fault.log || { echo "idle-power-fault: failed for another reason"; exit 1; }
	@echo "idle-power-fault: refused as expected"

# a clock port that the slice does not have, and a slice whose clock gates are
# off the tree, must each fail the ungated tree rather than give it as zero
TREE_FAULT_BUILD := $(POWER_BUILD)/tree_fault

idle-power-tree-fault: $(POWER_BENCH)
	@mkdir -p $(TREE_FAULT_BUILD)
	@if $(call idle_power_slice,clk_missing,$(TREE_FAULT_BUILD)/port,u_slice0:sustained_slice0) \
	  > $(TREE_FAULT_BUILD)/port.log 2>&1; then \
	  cat $(TREE_FAULT_BUILD)/port.log; echo "idle-power-tree-fault: the missing clock port passed"; exit 1; fi
	@cat $(TREE_FAULT_BUILD)/port.log
	@grep -q '^idle_power: FAIL rse_slice ungated tree of u_slice0: no clock port clk_missing$$' $(TREE_FAULT_BUILD)/port.log \
	  || { echo "idle-power-tree-fault: the missing clock port failed for another reason"; exit 1; }
	@if POWER_FAULT=$(abspath tests/cases/power_tree_no_gates.tcl) \
	  $(call idle_power_slice,clk,$(TREE_FAULT_BUILD)/gates,u_slice0:sustained_slice0) > $(TREE_FAULT_BUILD)/gates.log 2>&1; then \
	  cat $(TREE_FAULT_BUILD)/gates.log; echo "idle-power-tree-fault: the tree without clock gates passed"; exit 1; fi
	@cat $(TREE_FAULT_BUILD)/gates.log
	@grep -q '^idle_power: FAIL rse_slice ungated tree of u_slice0: clk reaches no clock gate$$' $(TREE_FAULT_BUILD)/gates.log \
	  || { echo "idle-power-tree-fault: the tree without clock gates failed for another reason"; exit 1; }
	@echo "idle-power-tree-fault: refused as expected"

# flat timing across the hierarchy

FLAT_BUILD := $(BUILD)/flat
FLAT_SLICE_FINAL := $(abspath $(SLICE_RESULTS))/6_final
FLAT_VIEWS := $(abspath $(SLICE_VIEWS))
FLAT_FUNC_SDC ?= $(CONSTRAINTS)/rse_top.func.sdc
FLAT_SHIFT_SDC ?= $(CONSTRAINTS)/rse_top.shift.sdc
# floors in ps that slack must keep beside its sign; a stage that trades
# slack for leakage sets them
FLAT_SETUP_FLOOR ?= 0
FLAT_HOLD_FLOOR_SS ?= 0
FLAT_HOLD_FLOOR_FF ?= 0
FLAT_TIMING = FLAT_TIMER_SETTINGS=$(TIMER_SETTINGS) $(LAYOUT_TOOL) -no_init -exit scripts/flat_timing.tcl

# newest layout stage of the top that is not older than the stage before it
define flat_top_stage
database=""; for stage in $(TOP_STAGES); do [ -f $$stage ] || continue; \
  if [ -z "$$database" ] || [ ! $$stage -ot $$database ]; then database=$$stage; fi; done
endef

# each corner and mode in a session of its own; with estimated or stale
# parasitics the figures are printed but the check fails. The kit has one
# extraction rule set, so the top's one extraction serves both corners.
# Port budgets count from the top-only mean arrival, taken first in a session
# with the slices by their timing views, which also times the slices' boundary
# for comparison
define flat_run
	@mkdir -p $(1)
	@status=0; $(flat_top_stage); \
	[ -n "$$database" ] || { echo "flat_timing: FAIL no layout database of the top"; exit 1; }; \
	echo "flat_timing: top from $$database"; \
	top_spef=""; \
	if [ "$$(basename $$database)" = 6_final.odb ]; then top_spef=$${database%.odb}.spef; fi; \
	slice_netlist=$(FLAT_VIEWS)/rse_slice.v; slice_views=yes; \
	if [ ! -f $$slice_netlist ] || [ $$slice_netlist -ot $(FLAT_SLICE_FINAL).odb ]; then \
	  slice_views=no; slice_netlist=$(FLAT_SLICE_FINAL).v; \
	  echo "flat_timing: the slice's views are missing or older than its final database; its final netlist and one extraction serve both corners"; status=1; fi; \
	[ -f $$slice_netlist ] || { echo "flat_timing: FAIL no routed slice netlist"; exit 1; }; \
	if [ -z "$$top_spef" ]; then echo "flat_timing: the top is not routed; its parasitics are estimated from the placement"; status=1; fi; \
	FLAT_STEP=prepare FLAT_OUTPUT=$(1) FLAT_TOP_DATABASE=$$database FLAT_TOP_SPEF=$$top_spef \
	  FLAT_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl FLAT_LIBS="$(call checks_libs,SS) $(FLAT_VIEWS)/rse_slice_ss.lib" \
	  $(FLAT_TIMING) > $(1)/prepare.log 2>&1 || { tail -20 $(1)/prepare.log; echo "flat_timing: FAIL the top netlist was not written"; exit 1; }; \
	clock_tree=0; case $$(basename $$database) in 4_*|5_*|6_*) clock_tree=1;; esac; \
	for corner in ss ff; do \
	  case $$corner in ss) libs="$(call checks_libs,SS)";; ff) libs="$(call checks_libs,FF)";; esac; \
	  slice_spef=$(FLAT_VIEWS)/rse_slice_$$corner.spef; [ $$slice_views = yes ] || slice_spef=$(FLAT_SLICE_FINAL).spef; \
	  slice_view=$(FLAT_VIEWS)/rse_slice_$$corner.lib; \
	  [ -f $$slice_view ] || { echo "flat_timing: FAIL no timing view $$slice_view of the slice"; exit 1; }; \
	  for mode in func shift; do \
	    case $$mode in func) sdc=$(FLAT_FUNC_SDC);; shift) sdc=$(FLAT_SHIFT_SDC);; esac; \
	    FLAT_STEP=views FLAT_OUTPUT=$(1) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs $$slice_view" \
	      FLAT_TOP_SPEF=$$top_spef FLAT_CLOCK_TREE=$$clock_tree FLAT_SDC=$$sdc \
	      $(FLAT_TIMING) > $(1)/$${corner}_$$mode.views.log 2>&1 \
	      || { tail -20 $(1)/$${corner}_$$mode.views.log; echo "flat_timing: FAIL $$corner $$mode with the slices' views did not run"; exit 1; }; \
	    FLAT_STEP=time FLAT_OUTPUT=$(1) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs $(POWER_SRAM_LIBS)" \
	      FLAT_SLICE_NETLIST=$$slice_netlist FLAT_SLICE_SPEF=$$slice_spef FLAT_TOP_SPEF=$$top_spef \
	      FLAT_CLOCK_TREE=$$clock_tree FLAT_SDC=$$sdc FLAT_SLICE_SDC=$(CONSTRAINTS)/rse_slice.sdc \
	      $(FLAT_TIMING) > $(1)/$${corner}_$$mode.log 2>&1 \
	      || { tail -20 $(1)/$${corner}_$$mode.log; echo "flat_timing: FAIL $$corner $$mode did not run"; exit 1; }; \
	    grep -E '^flat_timing: (.* counts from |boundary )' $(1)/$${corner}_$$mode.log | sed "s/^flat_timing: /flat_timing: $$corner $$mode /"; \
	    line=$$(tr '\n' ' ' < $(1)/$${corner}_$$mode.txt); \
	    echo "flat_timing: $$corner $$mode $$line"; \
	    if echo "$$line" | awk '{ for (i = 2; i <= NF; i += 2) if ($$i + 0 < 0) bad = 1 } END { exit !bad }'; then \
	      echo "flat_timing: FAIL negative slack at $$corner $$mode (paths in $(1)/$${corner}_$$mode.rpt)"; status=1; fi; \
	    case $$corner in ss) hold_floor=$(FLAT_HOLD_FLOOR_SS);; ff) hold_floor=$(FLAT_HOLD_FLOOR_FF);; esac; \
	    if ! echo "$$line" | awk -v setup=$(FLAT_SETUP_FLOOR) -v hold=$$hold_floor \
	        '$$1 == "setup_wns" && $$3 == "setup_tns" && $$5 == "hold_wns" { exit !($$2 + 0 >= setup && $$6 + 0 >= hold) } { exit 1 }'; then \
	      echo "flat_timing: FAIL $$corner $$mode below the floors of $(FLAT_SETUP_FLOOR) ps setup and $$hold_floor ps hold"; status=1; fi; \
	  done; \
	done; \
	clock_note=$$([ $$clock_tree = 1 ] && echo propagated || echo "ideal, the top having no tree yet"); \
	echo "flat_timing: clocks $$clock_note"; \
	if [ $$status != 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; \
	echo "flat_timing: PASS"
endef

flat-timing:
	$(call flat_run,$(FLAT_BUILD))

# functional constraints with the core clock 300 ps faster must give negative
# slack
flat-timing-fault:
	@mkdir -p $(FLAT_BUILD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_BUILD=$(FLAT_BUILD)/fault \
	  FLAT_FUNC_SDC=tests/cases/flat_fast_clock.sdc > $(FLAT_BUILD)/fault.log 2>&1; then \
	  cat $(FLAT_BUILD)/fault.log; echo "flat-timing-fault: the fast clock passed"; exit 1; fi
	@cat $(FLAT_BUILD)/fault.log
	@grep -q '^flat_timing: FAIL negative slack at ss func' $(FLAT_BUILD)/fault.log || \
	  { echo "flat-timing-fault: no negative slack reported"; exit 1; }
	@echo "flat-timing-fault: refused as expected"

# hold buffering of the routed top by interface, on sign-off's own
# extraction and one corner a session (FF unless HOLD_CORNER says SS or TT),
# and the approved buffers and inverters ranked by hold delay per area. A
# buffer counts as unneeded where its endpoints keep HOLD_MARGIN without any
# hold buffer, the same 5 ps that the top's flow repairs to

HOLD_CORNER ?= FF
HOLD_MARGIN ?= 5
HOLD_BUILD ?= $(BUILD)/hold
HOLD_DATABASE ?= $(TOP_RESULTS)/6_final.odb
HOLD_SPEF ?= $(BUILD)/signoff/rse_top/parasitics/$(HOLD_CORNER).spef
HOLD_SLICE_LIB = $(TOP_SLICE_VIEWS)/rse_slice_$(subst F,f,$(subst S,s,$(subst T,t,$(HOLD_CORNER)))).lib
HOLD_TABLE = HOLD_OUTPUT=$(HOLD_BUILD) HOLD_CORNER=$(HOLD_CORNER) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_CELLS=$(BUILD)/cells/cells.tsv \
  HOLD_LIBS="$(call checks_libs,$(HOLD_CORNER)) $(HOLD_SLICE_LIB)" HOLD_LEFS="$(TOP_LEFS)" \
  HOLD_DATABASE=$(HOLD_DATABASE) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(CONSTRAINTS)/rse_top.func.sdc \
  $(LAYOUT_TOOL) -no_init -exit scripts/hold_table.tcl

.PHONY: hold-table

hold-table:
	@mkdir -p $(HOLD_BUILD)
	@for file in $(HOLD_DATABASE) $(HOLD_SPEF) $(HOLD_SLICE_LIB) $(BUILD)/cells/cells.tsv; do \
	  [ -f $$file ] || { echo "hold-table: FAIL no $$file"; exit 1; }; done
	@[ ! $(HOLD_SPEF) -ot $(HOLD_DATABASE) ] || { echo "hold-table: FAIL $(HOLD_SPEF) is older than $(HOLD_DATABASE)"; exit 1; }
	@HOLD_STEP=table $(HOLD_TABLE) > $(HOLD_BUILD)/table.log 2>&1 \
	  || { tail -20 $(HOLD_BUILD)/table.log; echo "hold-table: FAIL the table step did not run"; exit 1; }
	@HOLD_STEP=cells $(HOLD_TABLE) > $(HOLD_BUILD)/cells.log 2>&1 \
	  || { tail -20 $(HOLD_BUILD)/cells.log; echo "hold-table: FAIL the cell step did not run"; exit 1; }
	@cat $(HOLD_BUILD)/hold_table.txt
	@echo
	@cat $(HOLD_BUILD)/cells.txt

# pins of each level's abstract LEF against the pin sides and layers of its
# floorplan targets
LEF_PINS_BUILD := $(BUILD)/lefpins
LEF_PINS = LEF_PINS_TECH=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(LAYOUT_TOOL) -no_init -exit scripts/lef_pins.tcl

.PHONY: lef-pins lef-pins-fault

lef-pins: slice-views top-level-views
	@mkdir -p $(LEF_PINS_BUILD)
	@status=0; \
	LEF_PINS_DESIGN=rse_slice LEF_PINS_LEF=$(SLICE_VIEWS)/rse_slice.lef LEF_PINS_TARGETS=flow/slice/targets.tcl \
	  LEF_PINS_REPORT=$(LEF_PINS_BUILD)/rse_slice.txt $(LEF_PINS) > $(LEF_PINS_BUILD)/rse_slice.log 2>&1 || status=1; \
	LEF_PINS_DESIGN=rse_top LEF_PINS_LEF=$(TOP_LEVEL_VIEWS)/rse_top.lef LEF_PINS_TARGETS=flow/top/targets.tcl \
	  LEF_PINS_REPORT=$(LEF_PINS_BUILD)/rse_top.txt $(LEF_PINS) > $(LEF_PINS_BUILD)/rse_top.log 2>&1 || status=1; \
	for level in rse_slice rse_top; do \
	  [ -f $(LEF_PINS_BUILD)/$$level.txt ] || { tail -5 $(LEF_PINS_BUILD)/$$level.log; echo "lef-pins: FAIL $$level wrote no report"; exit 1; }; \
	  cat $(LEF_PINS_BUILD)/$$level.txt; done; \
	if [ $$status != 0 ]; then echo "lef-pins: FAIL"; exit 1; fi; echo "lef-pins: PASS"

# the slice's clk moved to the outer edge in a copy of its LEF must fail
lef-pins-fault: slice-views
	@mkdir -p $(LEF_PINS_BUILD)/fault
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / { $$3 = 130.642; $$5 = 130.68 } { print } /^  END clk$$/ { pin = 0 }' \
	  $(SLICE_VIEWS)/rse_slice.lef > $(LEF_PINS_BUILD)/fault/rse_slice.lef
	@if LEF_PINS_DESIGN=rse_slice LEF_PINS_LEF=$(LEF_PINS_BUILD)/fault/rse_slice.lef LEF_PINS_TARGETS=flow/slice/targets.tcl \
	  LEF_PINS_REPORT=$(LEF_PINS_BUILD)/fault/rse_slice.txt $(LEF_PINS) > $(LEF_PINS_BUILD)/fault/rse_slice.log 2>&1; then \
	  echo "lef-pins-fault: the moved clk passed"; exit 1; fi
	@grep -q "off target: clk on north, not on the south edge" $(LEF_PINS_BUILD)/fault/rse_slice.txt || \
	  { echo "lef-pins-fault: failed for another reason"; cat $(LEF_PINS_BUILD)/fault/rse_slice.log; exit 1; }
	@echo "lef-pins-fault: refused as expected"

# current of each supply pad in the top's sign-off IR analysis; no bar
PADS_BUILD := $(BUILD)/pads
PADS_SIGNOFF ?= $(BUILD)/signoff/rse_top

.PHONY: pad-currents pad-currents-fault

pad-currents:
	@mkdir -p $(PADS_BUILD)
	scripts/pad_currents.py $(PADS_SIGNOFF) --table $(PADS_BUILD)/pads.tsv

# a copy of the analysis with VSS's current file cut off mid-line, and one
# without VDD's log, must each fail
pad-currents-fault:
	@rm -rf $(PADS_BUILD)/fault && mkdir -p $(PADS_BUILD)/fault/cut/ir $(PADS_BUILD)/fault/cut/layout
	@ln -s $(abspath $(PADS_SIGNOFF))/layout/final.def $(PADS_BUILD)/fault/cut/layout/final.def
	@for file in VDD.log VDD.tcl VDD.current.csv VSS.log VSS.tcl; do \
	  ln -s $(abspath $(PADS_SIGNOFF))/ir/$$file $(PADS_BUILD)/fault/cut/ir/$$file; done
	@head -n 1000000 $(PADS_SIGNOFF)/ir/VSS.current.csv > $(PADS_BUILD)/fault/cut/ir/VSS.current.csv
	@sed -n 1000001p $(PADS_SIGNOFF)/ir/VSS.current.csv | head -c 20 >> $(PADS_BUILD)/fault/cut/ir/VSS.current.csv
	@cp -r $(PADS_BUILD)/fault/cut $(PADS_BUILD)/fault/no_log && rm $(PADS_BUILD)/fault/no_log/ir/VDD.log
	@if scripts/pad_currents.py $(PADS_BUILD)/fault/cut > $(PADS_BUILD)/fault/cut.log 2>&1; then \
	  cat $(PADS_BUILD)/fault/cut.log; echo "pad-currents-fault: the cut file passed"; exit 1; fi
	@cat $(PADS_BUILD)/fault/cut.log
	@grep -q '^pad_currents: FAIL .*/VSS.current.csv line 1000001: cut off' $(PADS_BUILD)/fault/cut.log \
	  || { echo "pad-currents-fault: the cut file failed for another reason"; exit 1; }
	@if scripts/pad_currents.py $(PADS_BUILD)/fault/no_log > $(PADS_BUILD)/fault/no_log.log 2>&1; then \
	  cat $(PADS_BUILD)/fault/no_log.log; echo "pad-currents-fault: the missing log passed"; exit 1; fi
	@cat $(PADS_BUILD)/fault/no_log.log
	@grep -q '^pad_currents: FAIL no .*/VDD.log$$' $(PADS_BUILD)/fault/no_log.log \
	  || { echo "pad-currents-fault: the missing log failed for another reason"; exit 1; }
	@echo "pad-currents-fault: refused as expected"

# hand-off constraints

# the project's SDC of each level, mode and corner written out standalone,
# with the arrivals that it took on the routed layout. Each is a session of
# its own with that corner's libraries and the hand-off parasitics, four at
# a time. The routed databases and views are read as they are, since make
# handoff builds them first

# the hand-off parasitics are those that sign-off timed, so these must name
# the sign-off runs of the layouts handed off
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/rse_slice
HANDOFF_SLICE_VIEWS ?= $(TOP_SLICE_VIEWS)
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/rse_top

HANDOFF_SDC_BUILD := $(BUILD)/handoff_sdc
HANDOFF_SDC_LEVELS := rse_slice rse_top
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := ss tt ff
HANDOFF_SDC_SESSIONS := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES), \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_SDC_TOOL = $(LAYOUT_TOOL) -no_init -exit $(abspath scripts/handoff_sdc.tcl)

# level, mode and corner of a session target's stem
handoff_level = $(word 1,$(subst ., ,$*))
handoff_mode = $(word 2,$(subst ., ,$*))
handoff_corner = $(word 3,$(subst ., ,$*))
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(handoff_corner))))
handoff_is_slice = $(filter rse_slice,$(handoff_level))

# a session's libraries, given the slice's timing view of the corner for the top
handoff_session = HANDOFF_DESIGN=$(handoff_level) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_upper) \
  HANDOFF_LIBS="$(call checks_libs,$(handoff_upper)) $(if $(handoff_is_slice),$(POWER_SRAM_LIBS),$(1)/rse_slice_$(handoff_corner).lib)"

# a level's sign-off folder and routed results
handoff_signoff = $(abspath $(if $(filter rse_slice,$(1)),$(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF)))
handoff_results = $(if $(filter rse_slice,$(1)),$(abspath $(SLICE_RESULTS)),$(TOP_RESULTS))

HANDOFF_SDC_DATABASE = $(call handoff_results,$(handoff_level))/6_final.odb
HANDOFF_SDC_SPEF = $(call handoff_signoff,$(handoff_level))/parasitics/$(handoff_upper).spef

# sign-off's report gives the SHA-256 of the DEF that it read as its final
# layout, under the path that its configuration names, which must be the
# layout handed off. An ECO's report names its start DEF too, under another
# path. $(1) is the level, $(2) that DEF and $(3) the target
HANDOFF_SLICE_DEF ?= $(SLICE_FINAL)/rse_slice.def
HANDOFF_TOP_DEF ?= $(TOP_FINAL)/rse_top.def
handoff_signoff_def = $(if $(filter rse_slice,$(1)),$(HANDOFF_SLICE_DEF),$(HANDOFF_TOP_DEF))

define handoff_signoff_layout
	@report=$(call handoff_signoff,$(1))/report.json; \
	  [ -f $$report ] || { echo "$(3): FAIL no $$report"; exit 1; }; \
	  timed=$$({ grep -o '"$(call handoff_signoff_def,$(1))": *"[0-9a-f]*"' $$report || true; } | sed 's/.*"\([0-9a-f]*\)"$$/\1/'); \
	  [ -n "$$timed" ] || { echo "$(3): FAIL $$report names no $(call handoff_signoff_def,$(1))"; exit 1; }; \
	  [ "$$timed" = "$$(sha256sum < $(2) | cut -d ' ' -f 1)" ] \
	  || { echo "$(3): FAIL $(call handoff_signoff,$(1)) timed another layout than $(2)"; exit 1; }
endef

.PHONY: handoff-sdc handoff-sdc-check

$(HANDOFF_SDC_BUILD)/write/%.log:
	@mkdir -p $(@D) $(HANDOFF)/$(handoff_level)
	@for file in $(HANDOFF_SDC_DATABASE) $(HANDOFF_SDC_SPEF) $(if $(handoff_is_slice),,$(abspath $(HANDOFF_SLICE_VIEWS))/rse_slice_$(handoff_corner).lib); do \
	  [ -f $$file ] || { echo "handoff-sdc: FAIL $* has no $$file"; exit 1; }; done
	@HANDOFF_STEP=write $(call handoff_session,$(abspath $(HANDOFF_SLICE_VIEWS))) \
	  HANDOFF_DATABASE=$(HANDOFF_SDC_DATABASE) HANDOFF_SPEF=$(HANDOFF_SDC_SPEF) \
	  HANDOFF_SDC=$(CONSTRAINTS)/$(handoff_level).$(handoff_mode).sdc HANDOFF_OUTPUT=$(HANDOFF)/$(handoff_level)/$*.sdc \
	  HANDOFF_ARRIVALS=$(@D)/$*.arrivals HANDOFF_RUN='$(HANDOFF_RUN)' $(HANDOFF_SDC_TOOL) > $@.new 2>&1 \
	  || { tail -20 $@.new; echo "handoff-sdc: FAIL $* was not written"; exit 1; }
	@grep '^handoff_sdc: ' $@.new
	@mv $@.new $@

handoff-sdc:
	$(call handoff_signoff_layout,rse_slice,$(call handoff_results,rse_slice)/6_final.def,handoff-sdc)
	$(call handoff_signoff_layout,rse_top,$(call handoff_results,rse_top)/6_final.def,handoff-sdc)
	@rm -rf $(HANDOFF_SDC_BUILD)/write
	@rm -f $(foreach session,$(HANDOFF_SDC_SESSIONS),$(HANDOFF)/$(word 1,$(subst ., ,$(session)))/$(session).sdc)
	@$(MAKE) --no-print-directory -j4 -k -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(HANDOFF) \
	  $(addprefix $(HANDOFF_SDC_BUILD)/write/,$(addsuffix .log,$(HANDOFF_SDC_SESSIONS))) || { echo "handoff-sdc: FAIL"; exit 1; }
	@cat $(HANDOFF_SDC_BUILD)/write/*.arrivals | awk ' \
	  $$5 == "mean" { key = sprintf("%-10s %-8s %-6s", $$1, $$4, $$2); if (!(key in seen)) { seen[key] = 1; order[++count] = key } \
	    mean[key, $$3] = $$6 } \
	  $$5 == "reference" { reference[++references] = sprintf("%s %s %s: %s counts from %s, %s ps early, %s ps late", \
	    $$1, $$2, $$3, $$4, $$6, $$8, $$10) } \
	  END { printf "%-10s %-8s %-6s %9s %9s %9s\n", "level", "clock", "mode", "SS", "TT", "FF"; \
	    for (row = 1; row <= count; row++) printf "%s %9s %9s %9s\n", order[row], mean[order[row], "ss"], mean[order[row], "tt"], mean[order[row], "ff"]; \
	    for (row = 1; row <= references; row++) print reference[row] }' > $(HANDOFF_SDC_BUILD)/arrivals.txt
	@echo "handoff-sdc: mean clock arrival at each level's registers, ps (in $(HANDOFF_SDC_BUILD)/arrivals.txt)"
	@cat $(HANDOFF_SDC_BUILD)/arrivals.txt
	@echo "handoff-sdc: $(words $(HANDOFF_SDC_SESSIONS)) constraint files in $(HANDOFF)"

# the routed layout in the hand-off folder timed with the project's
# constraints, from the project's root, and with the hand-off ones, from a
# folder outside the project; both must give every endpoint the same slack
HANDOFF_CHECK_BUILD := $(HANDOFF_SDC_BUILD)/check
HANDOFF_CHECK_SPEF = $(abspath $(HANDOFF))/$(handoff_level)/$(handoff_level)_$(handoff_corner).spef
HANDOFF_CHECK = $(call handoff_session,$(abspath $(HANDOFF))/rse_slice) \
  HANDOFF_DATABASE=$(abspath $(HANDOFF))/$(handoff_level)/$(handoff_level).odb HANDOFF_SPEF=$(HANDOFF_CHECK_SPEF)

.SECONDARY: $(addprefix $(HANDOFF_CHECK_BUILD)/,$(addsuffix .project,$(HANDOFF_SDC_SESSIONS)))

$(HANDOFF_CHECK_BUILD)/%.project:
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_CHECK_SPEF) $(HANDOFF_SDC_SPEF) \
	  || { echo "handoff-sdc-check: FAIL $(HANDOFF_CHECK_SPEF) is not sign-off's $(HANDOFF_SDC_SPEF)"; exit 1; }
	@HANDOFF_STEP=time HANDOFF_ROLE=project $(HANDOFF_CHECK) HANDOFF_SDC=$(CONSTRAINTS)/$(handoff_level).$(handoff_mode).sdc \
	  HANDOFF_RESULT=$@.new $(HANDOFF_SDC_TOOL) > $@.log 2>&1 \
	  || { tail -20 $@.log; echo "handoff-sdc-check: FAIL $* did not run with the project's constraints"; exit 1; }
	@mv $@.new $@

# $(1) is the folder of the hand-off constraints
define handoff_time
	@elsewhere=$$(mktemp -d); trap 'rm -rf $$elsewhere' EXIT; cd $$elsewhere && \
	  HANDOFF_STEP=time HANDOFF_ROLE=handoff $(HANDOFF_CHECK) HANDOFF_SDC=$(1)/$*.sdc \
	  HANDOFF_RESULT=$(abspath $@).new HANDOFF_AGAINST=$(abspath $<) HANDOFF_ROW=$(abspath $@).row \
	  $(HANDOFF_SDC_TOOL) > $(abspath $@).log 2>&1 \
	  || { grep -h '^handoff_sdc: FAIL' $(abspath $@).log || tail -5 $(abspath $@).log; exit 1; }
	@mv $@.new $@
endef

$(HANDOFF_CHECK_BUILD)/%.handoff: $(HANDOFF_CHECK_BUILD)/%.project
	$(call handoff_time,$(abspath $(HANDOFF))/$(handoff_level))

$(HANDOFF_CHECK_BUILD)/fault/%.handoff: $(HANDOFF_CHECK_BUILD)/%.project
	$(call handoff_time,$(abspath $(@D)))

# a copy of the top's func SS constraints with the core clock's arrival 10 ps
# later must give other slack
HANDOFF_FAULT := rse_top.func.ss

# the sessions and the fault each run in a line of their own, so that make -n
# only prints the rest
handoff-sdc-check:
	$(call handoff_signoff_layout,rse_slice,$(HANDOFF)/rse_slice/rse_slice.def,handoff-sdc-check)
	$(call handoff_signoff_layout,rse_top,$(HANDOFF)/rse_top/rse_top.def,handoff-sdc-check)
	@rm -rf $(HANDOFF_CHECK_BUILD) && mkdir -p $(HANDOFF_CHECK_BUILD)/fault
	@$(MAKE) --no-print-directory -j4 -k -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(HANDOFF) \
	  $(addprefix $(HANDOFF_CHECK_BUILD)/,$(addsuffix .handoff,$(HANDOFF_SDC_SESSIONS))) || touch $(HANDOFF_CHECK_BUILD)/failed
	@awk '/^set core [0-9.]+$$/ && !moved { $$3 = sprintf("%.3f", $$3 + 10); moved = 1 } { print }' \
	  $(HANDOFF)/rse_top/$(HANDOFF_FAULT).sdc > $(HANDOFF_CHECK_BUILD)/fault/$(HANDOFF_FAULT).sdc
	@mkdir -p $(HANDOFF_CHECK_BUILD)/fault && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF=$(HANDOFF) \
	  $(HANDOFF_CHECK_BUILD)/fault/$(HANDOFF_FAULT).handoff > $(HANDOFF_CHECK_BUILD)/fault.log 2>&1 || true
	@status=0; [ ! -f $(HANDOFF_CHECK_BUILD)/failed ] || status=1; \
	fault="core arrival 10 ps later"; fault_row=$(HANDOFF_CHECK_BUILD)/fault/$(HANDOFF_FAULT).handoff.row; \
	if cmp -s $(HANDOFF)/rse_top/$(HANDOFF_FAULT).sdc $(HANDOFF_CHECK_BUILD)/fault/$(HANDOFF_FAULT).sdc; then \
	  echo "handoff-sdc-check: FAIL no core arrival to move in $(HANDOFF_FAULT).sdc"; status=1; \
	elif [ ! -f $$fault_row ]; then \
	  tail -5 $(HANDOFF_CHECK_BUILD)/fault.log; echo "handoff-sdc-check: FAIL the $$fault did not run"; status=1; \
	elif ! grep -q ' DIFFER' $$fault_row; then \
	  echo "handoff-sdc-check: FAIL the $$fault gave the same slack"; status=1; fi; \
	{ echo "worst slack in ps on the routed layout in $(HANDOFF) ($(HANDOFF_RUN)), with the project's constraints and the hand-off ones,"; \
	  echo "and the largest difference in any endpoint's worst slack"; \
	  printf '%-22s %-27s %s\n' "" "setup" "hold"; \
	  printf '%-9s %-5s %-6s %9s %9s %7s %9s %9s %7s %9s %8s\n' level mode corner project hand-off diff project hand-off diff \
	    endpoints largest; \
	  for session in $(HANDOFF_SDC_SESSIONS); do \
	    cat $(HANDOFF_CHECK_BUILD)/$$session.handoff.row 2>/dev/null || echo "$$session did not run"; done; \
	  echo "$(HANDOFF_FAULT) with the $$fault:"; \
	  cat $$fault_row 2>/dev/null || echo "did not run"; \
	} > $(HANDOFF_CHECK_BUILD)/report.txt; \
	cat $(HANDOFF_CHECK_BUILD)/report.txt; \
	if [ $$status != 0 ]; then echo "handoff-sdc-check: FAIL"; exit 1; fi; \
	echo "handoff-sdc-check: PASS"

# the top's timing models against its routed layout at the ports, at each
# corner in both modes and under the common file, the only constraints that
# time scan_en. MODEL_TIMING_VIEWS names other models, with their SPEF and
# the netlist that gives the ports
MODEL_TIMING_BUILD ?= $(BUILD)/model_timing
MODEL_TIMING_VIEWS ?= $(TOP_LEVEL_VIEWS)
MODEL_TIMING_DATABASE ?= $(TOP_RESULTS)/6_final.odb
MODEL_TIMING_CORNERS ?= ss tt ff
# ps; the intact models of the release 1.0 top came within 1.8 ps at a port
MODEL_TIMING_TOLERANCE ?= 2
MODEL_TIMING = $(LAYOUT_TOOL) -no_init -exit scripts/model_timing.tcl

.PHONY: model-timing model-timing-fault

define model_timing_run
	@mkdir -p $(1)
	@for file in $(MODEL_TIMING_DATABASE) $(foreach corner,$(MODEL_TIMING_CORNERS),$(SLICE_VIEWS)/rse_slice_$(corner).lib); do \
	  [ -f $$file ] || { echo "model_timing: FAIL no $$file"; exit 1; }; done
	@for file in $(2)/rse_top.v $(foreach corner,$(MODEL_TIMING_CORNERS),$(2)/rse_top_$(corner).lib $(2)/rse_top_$(corner).spef); do \
	  [ -f $$file ] || { echo "model_timing: FAIL no $$file"; exit 1; }; \
	  [ ! $$file -ot $(MODEL_TIMING_DATABASE) ] || { echo "model_timing: FAIL $$file is older than $(MODEL_TIMING_DATABASE)"; exit 1; }; done
	@status=0; \
	for corner in $(MODEL_TIMING_CORNERS); do \
	  case $$corner in ss) libs="$(call checks_libs,SS)";; tt) libs="$(call checks_libs,TT)";; ff) libs="$(call checks_libs,FF)";; esac; \
	  for mode in func shift common; do \
	    sdc=$(CONSTRAINTS)/rse_top.$$mode.sdc; [ $$mode != common ] || sdc=$(CONSTRAINTS)/rse_top.sdc; \
	    settings="MODEL_TIMING_OUTPUT=$(1) MODEL_TIMING_CORNER=$$corner MODEL_TIMING_MODE=$$mode MODEL_TIMING_SDC=$$sdc MODEL_TIMING_TOLERANCE=$(MODEL_TIMING_TOLERANCE)"; \
	    env $$settings MODEL_TIMING_STEP=layout MODEL_TIMING_LIBS="$$libs $(abspath $(SLICE_VIEWS))/rse_slice_$$corner.lib" \
	      MODEL_TIMING_DATABASE=$(MODEL_TIMING_DATABASE) MODEL_TIMING_SPEF=$(2)/rse_top_$$corner.spef \
	      $(MODEL_TIMING) > $(1)/$${corner}_$$mode.layout.log 2>&1 \
	      || { tail -20 $(1)/$${corner}_$$mode.layout.log; echo "model_timing: FAIL $$corner $$mode layout did not run"; exit 1; }; \
	    env $$settings MODEL_TIMING_STEP=model MODEL_TIMING_LIBS="$$libs" MODEL_TIMING_LIBERTY=$(2)/rse_top_$$corner.lib \
	      MODEL_TIMING_NETLIST=$(2)/rse_top.v $(MODEL_TIMING) > $(1)/$${corner}_$$mode.model.log 2>&1 || status=1; \
	    grep '^model_timing: ' $(1)/$${corner}_$$mode.model.log || \
	      { tail -20 $(1)/$${corner}_$$mode.model.log; echo "model_timing: FAIL $$corner $$mode model did not run"; exit 1; }; \
	  done; \
	done; \
	if [ $$status != 0 ]; then echo "model_timing: FAIL"; exit 1; fi; \
	echo "model_timing: PASS, every port group within $(MODEL_TIMING_TOLERANCE) ps"
endef

model-timing: $(if $(filter $(TOP_LEVEL_VIEWS),$(abspath $(MODEL_TIMING_VIEWS))),top-level-views)
	$(call model_timing_run,$(MODEL_TIMING_BUILD),$(abspath $(MODEL_TIMING_VIEWS)))

# scan_out[4]'s clock-to-output arc 50 ps slower in a copy of the SS model
# must fail in shift
MODEL_TIMING_FAULT_VIEWS := $(abspath $(MODEL_TIMING_BUILD))/fault/views

model-timing-fault: $(if $(filter $(TOP_LEVEL_VIEWS),$(abspath $(MODEL_TIMING_VIEWS))),top-level-views)
	@rm -rf $(MODEL_TIMING_FAULT_VIEWS) && mkdir -p $(MODEL_TIMING_FAULT_VIEWS)
	@tclsh tests/cases/model_slow_scan_out.tcl $(MODEL_TIMING_VIEWS)/rse_top_ss.lib $(MODEL_TIMING_FAULT_VIEWS)/rse_top_ss.lib 'scan_out[4]' 50
	@ln -s $(abspath $(MODEL_TIMING_VIEWS))/rse_top_ss.spef $(abspath $(MODEL_TIMING_VIEWS))/rse_top.v $(MODEL_TIMING_FAULT_VIEWS)/
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-timing MODEL_TIMING_BUILD=$(MODEL_TIMING_BUILD)/fault \
	  MODEL_TIMING_VIEWS=$(MODEL_TIMING_FAULT_VIEWS) MODEL_TIMING_CORNERS=ss > $(MODEL_TIMING_BUILD)/fault.log 2>&1; then \
	  cat $(MODEL_TIMING_BUILD)/fault.log; echo "model-timing-fault: the slow scan_out passed"; exit 1; fi
	@cat $(MODEL_TIMING_BUILD)/fault.log
	@grep -q '^model_timing: ss_shift scan_out setup .*(scan_out\[4\]).* FAIL$$' $(MODEL_TIMING_BUILD)/fault.log || \
	  { echo "model-timing-fault: failed for another reason"; exit 1; }
	@echo "model-timing-fault: refused as expected"

# probe, not a check: how much of the top's SLVT its routed timing needs
# (scripts/vt_probe.tcl); run on the grade with make grade-vt-probe. It judges
# nothing and fails only when a step does not run or reports no figure
VT_PROBE_BUILD := $(BUILD)/vt_probe
VT_PROBE_MARGINS ?= 20 40
VT_PROBE = VT_PROBE_DB=$(TOP_RESULTS)/6_final.odb VT_PROBE_SPEF=$(TOP_RESULTS)/6_final.spef \
  VT_PROBE_SDC=$(CONSTRAINTS)/rse_top.func.sdc VT_PROBE_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  VT_PROBE_FINAL_RC=flow/top/final_rc.tcl $(LAYOUT_TOOL) -no_init -exit -threads 2 scripts/vt_probe.tcl

.PHONY: vt-probe
vt-probe:
	@mkdir -p $(VT_PROBE_BUILD)
	@VT_PROBE_STEP=hold VT_PROBE_MASTERS= VT_PROBE_OUT=$(VT_PROBE_BUILD)/ff_routed \
	  VT_PROBE_LIBS="$(call checks_libs,FF) $(TOP_VIEWS)/rse_slice_fast.lib" $(VT_PROBE) > $(VT_PROBE_BUILD)/ff_routed.log 2>&1 \
	  || { tail -20 $(VT_PROBE_BUILD)/ff_routed.log; echo "vt_probe: FAIL the routed top at FF did not run"; exit 1; }
	@grep '^vt_probe: FF' $(VT_PROBE_BUILD)/ff_routed.log | sed 's/^vt_probe: /vt_probe: as routed: /' \
	  || { echo "vt_probe: FAIL the routed top at FF gave no figure"; exit 1; }
	@for margin in $(VT_PROBE_MARGINS); do \
	  VT_PROBE_STEP=swap VT_PROBE_MARGIN=$$margin VT_PROBE_OUT=$(VT_PROBE_BUILD)/ss_$$margin \
	    VT_PROBE_LIBS="$(call checks_libs,SS) $(TOP_VIEWS)/rse_slice_slow.lib" $(VT_PROBE) > $(VT_PROBE_BUILD)/ss_$$margin.log 2>&1 \
	    || { tail -20 $(VT_PROBE_BUILD)/ss_$$margin.log; echo "vt_probe: FAIL margin $$margin at SS did not run"; exit 1; }; \
	  grep '^vt_probe: ' $(VT_PROBE_BUILD)/ss_$$margin.log | grep -q 'turned to LVT' \
	    || { echo "vt_probe: FAIL margin $$margin at SS gave no figure"; exit 1; }; \
	  grep '^vt_probe: ' $(VT_PROBE_BUILD)/ss_$$margin.log; \
	  grep -E '^Group' $(VT_PROBE_BUILD)/ss_$$margin.power_before.rpt | sed 's/^/vt_probe: power (W) at SS  /'; \
	  grep -E '^Total' $(VT_PROBE_BUILD)/ss_$$margin.power_before.rpt | sed 's/^/vt_probe: as routed       /'; \
	  grep -E '^Total' $(VT_PROBE_BUILD)/ss_$$margin.power_after.rpt | sed "s/^/vt_probe: margin $$margin ps   /"; \
	  VT_PROBE_STEP=hold VT_PROBE_MASTERS=$(VT_PROBE_BUILD)/ss_$$margin.masters VT_PROBE_OUT=$(VT_PROBE_BUILD)/ff_$$margin \
	    VT_PROBE_LIBS="$(call checks_libs,FF) $(TOP_VIEWS)/rse_slice_fast.lib" $(VT_PROBE) > $(VT_PROBE_BUILD)/ff_$$margin.log 2>&1 \
	    || { tail -20 $(VT_PROBE_BUILD)/ff_$$margin.log; echo "vt_probe: FAIL margin $$margin at FF did not run"; exit 1; }; \
	  grep '^vt_probe: FF' $(VT_PROBE_BUILD)/ff_$$margin.log \
	    || { echo "vt_probe: FAIL margin $$margin at FF gave no figure"; exit 1; }; \
	done
