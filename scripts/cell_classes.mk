# placed cells by class at synthesis, placement, clock tree and routing
CELL_CLASS_LEVELS ?= $(LANE) $(TOP)
CELL_CLASS_TABLE ?= $(BUILD)/cell_classes.txt

.PHONY: cell-classes

cell-classes:
	tclsh scripts/cell_classes.tcl -out $(CELL_CLASS_TABLE) $(CELL_CLASS_LEVELS)

# A copy of the routed lane whose first spare NAND2 has another kit master
# must be refused.
CELL_CLASS_FAULT_OUT := $(BUILD)/cell_classes_fault/aphid_lane

.PHONY: cell-classes-fault

cell-classes-fault: $(LANE)/final.def
	mkdir -p $(CELL_CLASS_FAULT_OUT)
	awk '!done && $$1 == "-" && $$2 == "spare_g0_nand2_0" { $$3 = "sg13g2_a21oi_1"; done = 1 } 1' $< \
	    > $(CELL_CLASS_FAULT_OUT)/final.def
	@if tclsh scripts/cell_classes.tcl $(CELL_CLASS_FAULT_OUT) > $(CELL_CLASS_FAULT_OUT)/classes.log 2>&1; then \
	    echo "cell-classes-fault: a spare on another master was counted"; exit 1; \
	fi; \
	if grep 'no spare group holds' $(CELL_CLASS_FAULT_OUT)/classes.log; then \
	    echo "cell-classes-fault: the spare on another master was refused"; \
	else \
	    cat $(CELL_CLASS_FAULT_OUT)/classes.log; echo "cell-classes-fault: refused, but not for the spare"; exit 1; \
	fi

# logic cells above the smallest drive, at synthesis, placed and routed
.PHONY: upsized-cells

upsized-cells:
	python3 scripts/upsized_cells.py $(foreach level,$(CELL_CLASS_LEVELS),$(level)/1_synth.v $(level)/5_place.def $(level)/final.def)
