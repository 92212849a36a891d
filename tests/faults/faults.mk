# Planted faults that need the layout tool, included by the Makefile

.PHONY: fault-slvt-cells

# Every RVT cell of the final database made SLVT, for the cell mix
fault-slvt-cells:
	@$(LAYOUT) tests/faults/slvt_cells.tcl > $(BUILD)/fault_slvt_cells.log 2>&1 || { tail -n 30 $(BUILD)/fault_slvt_cells.log; exit 1; }
	@grep -h "^slvt_cells:" $(BUILD)/fault_slvt_cells.log
