# Stages of a metal-only change on the routed top, shared by the trial and
# the released changes: $(call metal_change,DIR,SCRIPT,REPORT)
# The script edits the routed top and routes the changed nets as 8_route;
# the top's own finishing step and the GDS merge follow. nets_base.rpt and
# nets_change.rpt give the timing and wiring of the touched nets on the
# base top and on the change.
define metal_change
$(1)/%: export BUILD_DIR = $(1)
$(1)/%: export CHANGE_START = $(TOP)

$(1)/8_route.md5: $(TOP)/final.odb FORCE
	$$(call stamp,$(TOP)/final.odb $(2) flow/top/metal_change.tcl flow/backend.tcl $$(TOP_VIEWS),)
$(1)/8_route.odb: $(1)/8_route.md5
	$$(call place_and_route,$(2),$(1)/8_route.log)
	cat $(1)/$(3)
$(1)/8_route.def: $(1)/8_route.odb

$(1)/final.md5: $(1)/8_route.def FORCE
	$$(call stamp,$(1)/8_route.def flow/top/finish.tcl flow/backend.tcl $$(TOP_VIEWS),)
$(1)/final.odb: $(1)/final.md5
	$$(call place_and_route,flow/top/finish.tcl,$(1)/final.log)
	cat $(1)/final.rpt
$(1)/final.def: $(1)/final.odb

$(1)/9_gds.md5: $(1)/final.def $$(LANE)/final.gds FORCE
	$$(call stamp,$(1)/final.def flow/gds.py $$(KIT_LAYERS) $$(TOP_LEFS) $$(TOP_CELL_GDS) $$(LANE)/final.gds,)
$(1)/final.gds: $(1)/9_gds.md5
	$$(PYTHON_EXE) flow/gds.py --def $(1)/final.def --out $$@ --lyt $$(KIT_LAYERS) --lef $$(TOP_LEFS) \
	    --gds $$(TOP_CELL_GDS) --blocks $$(LANE)/final.gds --black-box rx_converter > $(1)/9_gds.log 2>&1

$(1)/change_objects.tcl: $(1)/8_route.odb

$(1)/nets_base.rpt: $(TOP)/final.odb $(1)/change_objects.tcl flow/top/change_nets.tcl
	NETS_OBJECTS=$(1)/change_objects.tcl NETS_DB=$(TOP)/final.odb NETS_SPEF=$(TOP)/final.spef NETS_REPORT=$$@ \
	    $$(call place_and_route,flow/top/change_nets.tcl,$(1)/nets_base.log)
	cat $$@

$(1)/nets_change.rpt: $(1)/final.odb $(1)/change_objects.tcl flow/top/change_nets.tcl
	NETS_OBJECTS=$(1)/change_objects.tcl NETS_DB=$(1)/final.odb NETS_SPEF=$(1)/final.spef NETS_REPORT=$$@ \
	    $$(call place_and_route,flow/top/change_nets.tcl,$(1)/nets_change.log)
	cat $$@
endef
