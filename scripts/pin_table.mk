PIN_TABLE_DEF ?= build/aphid_ssp/final.def
PIN_TABLE_OUT ?= build/aphid_ssp

.PHONY: pin-table

# the routed top's pins by edge and group, and every pin, as tables for the
# integration notes
pin-table:
	@test -f $(PIN_TABLE_DEF) || { echo "pin-table: $(PIN_TABLE_DEF) is missing, so the top must be routed first"; exit 1; }
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --summary $(PIN_TABLE_OUT)/pin_groups.rst --full $(PIN_TABLE_OUT)/pins.rst
