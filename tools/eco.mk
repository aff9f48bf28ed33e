# release 1.2: synthesis of the patched slice and of the ECO's cone, and the
# equivalence of the ECO's routed netlist with the patched RTL

ECO_RTL_COMMON = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.v))
ECO_RTL_SLICE = $(sort $(wildcard $(ECO_SRC)/rtl/slice/*.v))

.PHONY: eco-synth eco-cone eco-equiv

eco-synth: $(ECO_SYNTH_SLICE)
eco-cone: $(ECO_CONE)

# the whole patched slice, as the release's was synthesized; sign-off and the
# equivalence proof compare the ECO's netlist with it
$(ECO_SYNTH_SLICE): $(ECO_DIR)/src.hash tools/synth.tcl constraints/rse_slice.sdc $(SYNTH_CELLS)
	$(call synthesize,rse_slice,,constraints/rse_slice.sdc,$(ECO_RTL_COMMON) $(ECO_RTL_SLICE))

# the changed cone alone, on the approved list, for the ECO script to read
$(ECO_CONE): eco/errors_cone.v eco/errors_cone.sdc tools/synth.tcl $(SYNTH_CELLS)
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl rse_errors_cone $(@D) $(BUILD)/cells "$(SYNTH_VT)" \
		"" "" eco/errors_cone.sdc eco/errors_cone.v > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack) ' $(@D)/results.txt

# the ECO's routed netlist and the patched slice's synthesis, each against the
# patched RTL
eco-equiv: $(ECO_SYNTH_SLICE) $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv-slice EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_REAL=$(realpath $(BUILD))/eco/equiv \
		RTL_COMMON="$(ECO_RTL_COMMON)" RTL_SLICE="$(ECO_RTL_SLICE)" EQUIV_SLICE_SYNTH=$(ECO_SYNTH_SLICE) \
		EQUIV_SLICE_LAYOUT=$(ECO_RESULTS) EQUIV_SLICE_STAGES=$(ECO_DIR)/synth/rse_slice/stages
