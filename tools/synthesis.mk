CONSTRAINTS ?= constraints
SYNTH_DIR := $(BUILD)/synth
SYNTH_CONTAINERS ?= 16
SYNTH_VT ?= RVT LVT SLVT
SYNTH_CELLS := $(BUILD)/cells/approved.txt
SYNTH_SLICE := $(SYNTH_DIR)/rse_slice/synth.v
SYNTH_TOP := $(SYNTH_DIR)/rse_top/synth.v

.PHONY: synth synth-slice synth-top

synth: synth-slice synth-top
synth-slice: $(SYNTH_SLICE)
synth-top: $(SYNTH_TOP)

# level, black boxes, constraints, sources
define synthesize
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(1) $(@D) $(BUILD)/cells "$(SYNTH_VT)" \
		"CONTAINERS=$(SYNTH_CONTAINERS)" "$(2)" $(3) $(4) 2>&1 | tee $(@D)/synth.log
	@awk '/^cells /{cells=$$2} /^registers /{registers=$$2} /^area /{area=$$2} \
		END {printf "%s CONTAINERS=%s VT=%s cells %s registers %s area_um2 %s\n", "$(1)", "$(SYNTH_CONTAINERS)", "$(SYNTH_VT)", cells, registers, area}' \
		$(@D)/results.txt > $(@D)/cell_count.txt
	@cat $(@D)/cell_count.txt
	@grep -qs "^$(1) CONTAINERS=$(SYNTH_CONTAINERS) " $(SYNTH_DIR)/first_cell_counts.txt || cat $(@D)/cell_count.txt >> $(SYNTH_DIR)/first_cell_counts.txt
endef

$(SYNTH_SLICE): tools/synth.tcl $(CONSTRAINTS)/rse_slice.sdc $(RTL_COMMON) $(RTL_SLICE) $(SYNTH_CELLS)
	$(call synthesize,rse_slice,,$(CONSTRAINTS)/rse_slice.sdc,$(RTL_COMMON) $(RTL_SLICE))

# the slice is hardened apart, so the top sees it as a black box
$(SYNTH_TOP): tools/synth.tcl $(CONSTRAINTS)/rse_top.sdc $(CONSTRAINTS)/rse_top.shared.sdc $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(SYNTH_CELLS)
	$(call synthesize,rse_top,rse_slice,$(CONSTRAINTS)/rse_top.sdc,$(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP))
