# placed cells by class at synthesis, placement, clock tree and routing
CELL_CLASS_LEVELS ?= $(LANE) $(TOP)
CELL_CLASS_TABLE ?= $(BUILD)/cell_classes.txt

.PHONY: cell-classes

cell-classes:
	tclsh scripts/cell_classes.tcl -out $(CELL_CLASS_TABLE) $(CELL_CLASS_LEVELS)
