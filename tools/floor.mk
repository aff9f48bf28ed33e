# release 2.2: synthesis of the mended slice and of the ECO's cone, and the
# equivalence of the new slice's routed netlist with the mended RTL; run in
# the grade's folder (eco/floor/floor.mk)

.PHONY: floor-synth floor-cone floor-equiv

floor-synth: $(FLOOR_SYNTH_SLICE)
floor-cone: $(FLOOR_CONE)

# the whole mended slice, as the grade's was synthesized; sign-off and the
# equivalence proof compare the new slice's netlist with it
$(FLOOR_SYNTH_SLICE): $(FLOOR_SRC)/rtl/slice/rse_arbiter.v tools/synth.tcl $(CONSTRAINTS)/rse_slice.sdc $(SYNTH_CELLS)
	$(call synthesize,rse_slice,,$(CONSTRAINTS)/rse_slice.sdc,$(FLOOR_RTL_COMMON) $(FLOOR_RTL_SLICE))

# the changed cone alone, on the approved list, for the ECO script to read
$(FLOOR_CONE): eco/floor/floor_cone.v eco/floor/floor_cone.sdc tools/synth.tcl $(SYNTH_CELLS)
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl rse_floor_cone $(@D) $(BUILD)/cells "$(SYNTH_VT)" \
		"" "" eco/floor/floor_cone.sdc eco/floor/floor_cone.v > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack) ' $(@D)/results.txt

# the new slice's routed netlist and the mended slice's synthesis, each
# against the mended RTL
floor-equiv: $(FLOOR_SYNTH_SLICE) $(FLOOR_SLICE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equiv-slice EQUIV_DIR=$(FLOOR_WORK)/equiv EQUIV_REAL=$(realpath $(BUILD))/floor/equiv \
		RTL_COMMON="$(FLOOR_RTL_COMMON)" RTL_SLICE="$(FLOOR_RTL_SLICE)" EQUIV_SLICE_SYNTH=$(FLOOR_SYNTH_SLICE) \
		EQUIV_SLICE_LAYOUT=$(FLOOR_SLICE_RESULTS) EQUIV_SLICE_STAGES=$(FLOOR_WORK)/synth/rse_slice/stages
