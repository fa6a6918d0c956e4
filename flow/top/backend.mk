# Top back end: scan stitching, clock tree, routing and GDS, on the placed
# top of the main Makefile. The GDS takes in the routed lane's own.

.PHONY: stitch-top cts-top route-top gds-top

TOP_VIEWS := $(TOP_FLOW) $(TOP_SDC) flow/top/clocks.tcl views/rx_converter_slow_1p08V_125C.lib views/rx_converter_fast_1p32V_m40C.lib \
             $(LANE)/aphid_lane_slow_1p08V_125C.lib $(LANE)/aphid_lane_fast_1p32V_m40C.lib

stitch-top: $(TOP)/6_stitch.odb
cts-top: $(TOP)/7_cts.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

$(eval $(call layout_stage,$(TOP),6_stitch,5_place.def,flow/top/stitch.tcl,flow/backend.tcl $(TOP_VIEWS)))
$(eval $(call layout_stage,$(TOP),7_cts,6_stitch.def,flow/top/cts.tcl,$(TOP_VIEWS)))
# the route stage's clock trim times the lanes flat (flow/top/route.tcl)
$(eval $(call layout_stage,$(TOP),8_route,7_cts.def,flow/top/route.tcl,flow/backend.tcl $(TOP_VIEWS) \
    scripts/measure_clocks.tcl $(LANE)/final.v $(LANE)/final.spef))

# fill, checks and timing of the routed top, as final.odb and final.def
$(TOP)/final.md5: $(TOP)/8_route.def FORCE
	$(call stamp,$(TOP)/8_route.def flow/top/finish.tcl flow/backend.tcl $(TOP_VIEWS),)
$(TOP)/final.odb: $(TOP)/final.md5
	$(call place_and_route,flow/top/finish.tcl,$(TOP)/final.log)
$(TOP)/final.def: $(TOP)/final.odb

# GDS of the routed top, with the kit's cell layouts, the SRAMs' and the
# routed lane's. The converter is a black box with no layout of its own.
TOP_LEFS := $(TECH_LEF) $(call kit_file,lef/sg13g2_stdcell.lef) \
            $(foreach macro,$(TOP_MACROS),$(call kit_file,lef/$(macro).lef,$(SRAM_FOLDERS))) \
            $(LANE)/aphid_lane.lef views/rx_converter.lef
TOP_CELL_GDS := $(call kit_file,gds/sg13g2_stdcell.gds) \
                $(foreach macro,$(TOP_MACROS),$(call kit_file,gds/$(macro).gds,$(SRAM_FOLDERS)))

$(TOP)/9_gds.md5: $(TOP)/final.def $(LANE)/final.gds FORCE
	$(call stamp,$(TOP)/final.def flow/gds.py $(KIT_LAYERS) $(TOP_LEFS) $(TOP_CELL_GDS) $(LANE)/final.gds,)
$(TOP)/final.gds: $(TOP)/9_gds.md5
	$(PYTHON_EXE) flow/gds.py --def $(TOP)/final.def --out $@ --lyt $(KIT_LAYERS) --lef $(TOP_LEFS) \
	    --gds $(TOP_CELL_GDS) --blocks $(LANE)/final.gds --black-box rx_converter > $(TOP)/9_gds.log 2>&1
