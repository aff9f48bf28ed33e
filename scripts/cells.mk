CELLS_DIR := $(BUILD)/cells
CELLS_APPROVED := $(CELLS_DIR)/approved.txt
CELLS_DONT_USE := $(CELLS_DIR)/dont_use.txt
CELLS_CASES := $(CELLS_DIR)/cases

.PHONY: cells check-cells check-census census-slice census-top

cells: $(CELLS_APPROVED)

$(CELLS_APPROVED): scripts/approved_cells.tcl
	tclsh scripts/approved_cells.tcl $(CELLS_DIR)

# the kit must pass, and a cell that fits neither rule must stop the script
check-cells:
	tclsh scripts/approved_cells.tcl $(CELLS_DIR)
	@mkdir -p $(CELLS_CASES)
	@if tclsh scripts/approved_cells.tcl $(CELLS_CASES)/unclassified tests/cases/cells_unclassified.lib 2> $(CELLS_CASES)/unclassified.log; then \
		echo "check-cells: tests/cases/cells_unclassified.lib was accepted"; exit 1; fi
	@grep -q "can't classify cell MUX2x2_ASAP7_75t_R" $(CELLS_CASES)/unclassified.log || \
		{ echo "check-cells: unexpected message for the unclassified cell:"; cat $(CELLS_CASES)/unclassified.log; exit 1; }
	@if tclsh scripts/approved_cells.tcl $(CELLS_CASES)/empty tests/cases/cells_empty.lib 2> $(CELLS_CASES)/empty.log; then \
		echo "check-cells: tests/cases/cells_empty.lib was accepted"; exit 1; fi
	@grep -q "no cells in tests/cases/cells_empty.lib" $(CELLS_CASES)/empty.log || \
		{ echo "check-cells: unexpected message for the empty library:"; cat $(CELLS_CASES)/empty.log; exit 1; }
	@echo "check-cells: kit list written, both bad libraries refused"

# a netlist with one removed cell must fail the census
check-census: $(CELLS_APPROVED)
	@mkdir -p $(CELLS_CASES)
	@if tclsh scripts/census.tcl -cells $(CELLS_DIR) -top census_removed_cell -out $(CELLS_CASES)/census_removed_cell.txt \
		tests/cases/census_removed_cell.v > $(CELLS_CASES)/census_removed_cell.log 2>&1; then \
		echo "check-census: tests/cases/census_removed_cell.v passed"; exit 1; fi
	@grep -q "u_and_or AO32x1_ASAP7_75t_R" $(CELLS_CASES)/census_removed_cell.txt || \
		{ echo "check-census: the removed cell is not named:"; cat $(CELLS_CASES)/census_removed_cell.log; exit 1; }
	@echo "check-census: the removed cell was found"

census-slice: $(BUILD)/synth/rse_slice/synth.v $(CELLS_APPROVED)
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_slice -out $(BUILD)/synth/rse_slice/census.txt $<

census-top: $(BUILD)/synth/rse_top/synth.v $(CELLS_APPROVED)
	tclsh scripts/census.tcl -cells $(CELLS_DIR) -top rse_top -block rse_slice -out $(BUILD)/synth/rse_top/census.txt $<
