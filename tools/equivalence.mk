BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
RTL_COMMON ?= $(sort $(wildcard rtl/common/*.v))
RTL_SLICE ?= $(sort $(wildcard rtl/slice/*.v))
RTL_TOP ?= $(sort $(wildcard rtl/top/*.v))

# eqcheck refuses a path through a symbolic link, and build is one
EQUIV_DIR := $(BUILD)/equiv
EQUIV_REAL = $(realpath $(BUILD))/equiv
EQUIV_WALL ?= 1800
EQUIV_THREADS ?= 3

EQUIV_SLICE_SYNTH ?= $(BUILD)/synth/rse_slice/synth.v
EQUIV_TOP_SYNTH ?= $(BUILD)/synth/rse_top/synth.v
EQUIV_SLICE_LAYOUT ?= $(BUILD)/slice/results/asap7/rse_slice/base
EQUIV_TOP_LAYOUT ?= $(BUILD)/top/work/results/asap7/rse_top/base
EQUIV_SLICE_STAGES ?= $(BUILD)/synth/rse_slice/stages
EQUIV_TOP_STAGES ?= $(BUILD)/synth/rse_top/stages

# every cell that synthesis or layout may use, slow corner
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)

# scan outputs are stitched at layout and tied off in the RTL, so both sides
# are compared without them and with scan_en held low
EQUIV_SCAN_OUTPUTS := scan_out

.PHONY: equiv equiv-slice equiv-top equiv-fault

equiv: equiv-slice equiv-top

# reference: level, black boxes, sources
define equiv_reference
	@rm -rf $(EQUIV_DIR)/$(1)/ref
	@mkdir -p $(EQUIV_DIR)/$(1)/ref
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(2)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/$(1)/ref/reference.findings \
		-o $(EQUIV_DIR)/$(1)/ref/reference.v $(3) > $(EQUIV_DIR)/$(1)/ref/reference.log 2>&1
endef

# newest layout netlist: the final one as the flow wrote it, else one written
# from the latest stage database. A stage older than placement is left from an
# earlier run and is passed over.
define equiv_layout_netlist
	( \
	results=$(2); source=; \
	rm -rf $(EQUIV_DIR)/$(1)/written && mkdir -p $(EQUIV_DIR)/$(1)/written; \
	for stage in 6_final 5_route 5_1_grt 4_cts 3_6_place_repair_timing 3_place; do \
		if [ -f $$results/$$stage.odb ] && ! [ $$results/$$stage.odb -ot $$results/3_place.odb ]; then \
			source=$$results/$$stage.odb; break; \
		fi; \
	done; \
	if [ -z "$$source" ]; then echo "equiv $(1) layout: FAIL, no placed database in $$results"; exit 1; fi; \
	if [ $$stage = 6_final ] && [ -f $$results/6_final.v ] && ! [ $$results/6_final.v -ot $$source ]; then \
		source=$$results/6_final.v; cp $$source $(EQUIV_DIR)/$(1)/written/netlist.v; \
	else \
		EQUIV_ODB=$$source EQUIV_NETLIST=$(EQUIV_DIR)/$(1)/written/netlist.v \
			laypnr -exit -no_init tools/equiv_netlist.tcl > $(EQUIV_DIR)/$(1)/written/netlist.log 2>&1 || \
			{ echo "equiv $(1) layout: FAIL, no netlist written from $$source"; exit 1; }; \
	fi; \
	echo $$source > $(EQUIV_DIR)/$(1)/written/source.txt \
	)
endef

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))]

# job: level, proof, clocks, synthesis stages, extra keys
define equiv_job
	{ \
	echo "input_paths:"; \
	echo "  - ['ref/reference.v', 'ref/reference.v.boxes']"; \
	echo "  - ['$(2)/netlist.v', 'ref/reference.v.boxes']"; \
	echo "verilog_design1_top: '$(1)'"; \
	echo "verilog_design2_top: '$(1)'"; \
	echo "liberty_files: $(call equiv_list,$(realpath $(EQUIV_LIBS)))"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: $(call equiv_list,$(3))"; \
	echo "constants: {scan_en: 0}"; \
	$(if $(5),echo "$(5)";) \
	echo "hints: ['$(realpath $(4))']"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_WALL)"; \
	echo "report_json: '$(2).json'"; \
	echo "log_file: '$(2).log'"; \
	} > $(EQUIV_DIR)/$(1)/$(2).yaml
endef

# proof: level, proof, netlist, name of the netlist. Anything but exit 0
# fails, and a missing netlist fails before the tool is started.
define equiv_prove
	( \
	netlist=$(3); name=$(4); \
	if [ ! -s "$$netlist" ]; then echo "equiv $(1) $(2): FAIL, no netlist $$name"; exit 1; fi; \
	rm -rf $(EQUIV_DIR)/$(1)/$(2) && mkdir -p $(EQUIV_DIR)/$(1)/$(2); \
	tclsh tools/equiv_ports.tcl $$netlist $(EQUIV_DIR)/$(1)/$(2)/netlist.v $(1) $(EQUIV_SCAN_OUTPUTS) || exit 1; \
	start=$$(date +%s); \
	cd $(EQUIV_REAL)/$(1) && eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	case $$status in \
		0) verdict=EQUIVALENT;; 1) verdict="NOT EQUIVALENT";; 2) verdict="NO ANSWER";; \
		3) verdict="NETLIST REFUSED";; 4) verdict="JOB REFUSED";; *) verdict="NOT RUN";; \
	esac; \
	echo "equiv $(1) $(2): $$verdict, $$name, $$seconds s, exit $$status" | tee $(2).verdict; \
	exit $$status \
	)
endef

# a netlist older than the RTL it is compared with is the usual cause of a
# difference, so each such source is named before the proof
define equiv_age
	for source in $(3); do \
		if [ -f $(2) ] && [ $$source -nt $(2) ]; then echo "equiv $(1): $$source is newer than $(2)"; fi; \
	done
endef

$(EQUIV_DIR)/rse_slice/ref/reference.v: $(RTL_COMMON) $(RTL_SLICE) tools/equivalence.mk
	$(call equiv_reference,rse_slice,,$(RTL_COMMON) $(RTL_SLICE))

# the top sees the slice as a black box, compared at its pins
$(EQUIV_DIR)/rse_top/ref/reference.v: $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) tools/equivalence.mk
	$(call equiv_reference,rse_top,rse_slice,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP))

# both proofs of a level run, and the level fails if either does
equiv-slice: $(EQUIV_DIR)/rse_slice/ref/reference.v
	@$(call equiv_job,rse_slice,synth,clk,$(EQUIV_SLICE_STAGES))
	@$(call equiv_job,rse_slice,layout,clk,$(EQUIV_SLICE_STAGES))
	@$(call equiv_age,rse_slice,$(EQUIV_SLICE_SYNTH),$(RTL_COMMON) $(RTL_SLICE))
	@status=0; \
	$(call equiv_prove,rse_slice,synth,$(EQUIV_SLICE_SYNTH),$(EQUIV_SLICE_SYNTH)) || status=1; \
	{ $(call equiv_layout_netlist,rse_slice,$(EQUIV_SLICE_LAYOUT)) && \
	$(call equiv_prove,rse_slice,layout,$(EQUIV_DIR)/rse_slice/written/netlist.v,$$(cat $(EQUIV_DIR)/rse_slice/written/source.txt)); } || status=1; \
	exit $$status

# two clocks, so the glitch and crossing guards are off
equiv-top: $(EQUIV_DIR)/rse_top/ref/reference.v
	@$(call equiv_job,rse_top,synth,clk reg_clk,$(EQUIV_TOP_STAGES),control_rule: off)
	@$(call equiv_job,rse_top,layout,clk reg_clk,$(EQUIV_TOP_STAGES),control_rule: off)
	@$(call equiv_age,rse_top,$(EQUIV_TOP_SYNTH),$(RTL_COMMON) $(RTL_TOP))
	@status=0; \
	$(call equiv_prove,rse_top,synth,$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_SYNTH)) || status=1; \
	{ $(call equiv_layout_netlist,rse_top,$(EQUIV_TOP_LAYOUT)) && \
	$(call equiv_prove,rse_top,layout,$(EQUIV_DIR)/rse_top/written/netlist.v,$$(cat $(EQUIV_DIR)/rse_top/written/source.txt)); } || status=1; \
	exit $$status

# one gate of the top netlist turned into its dual must be refused as a
# difference; no answer or a refused job does not count
equiv-fault: $(EQUIV_DIR)/rse_top/ref/reference.v
	@$(call equiv_job,rse_top,fault,clk reg_clk,$(EQUIV_TOP_STAGES),control_rule: off)
	@mkdir -p $(EQUIV_DIR)/rse_top/mutant
	tclsh tests/cases/equiv_fault.tcl $(EQUIV_TOP_SYNTH) $(EQUIV_DIR)/rse_top/mutant/synth.v u_regport_front.rp_ack
	@if $(call equiv_prove,rse_top,fault,$(EQUIV_DIR)/rse_top/mutant/synth.v,$(EQUIV_DIR)/rse_top/mutant/synth.v); then \
		echo "equiv-fault: the changed gate was accepted"; exit 1; \
	else \
		status=$$?; \
		if [ $$status -ne 1 ]; then echo "equiv-fault: exit $$status, not a difference"; exit 1; fi; \
	fi
	@grep -q "Found difference for PO: rp_ack" $(EQUIV_DIR)/rse_top/fault.out || \
		{ echo "equiv-fault: the difference is not at rp_ack"; exit 1; }
	@echo "equiv-fault: refused as expected"
