# Lane back end: scan stitching, clock tree, routing and GDS, on the placed
# lane of the main Makefile.

.PHONY: stitch-lane cts-lane route-lane gds-lane

stitch-lane: $(LANE)/6_stitch.odb
cts-lane: $(LANE)/7_cts.odb
route-lane: $(LANE)/final.odb
gds-lane: $(LANE)/final.gds

$(eval $(call layout_stage,$(LANE),6_stitch,5_place.def,flow/lane/stitch.tcl,flow/backend.tcl $(LANE_FLOW) $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),7_cts,6_stitch.def,flow/lane/cts.tcl,flow/backend.tcl $(LANE_FLOW) $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),8_route,7_cts.def,flow/lane/route.tcl,flow/backend.tcl $(LANE_FLOW) $(LANE_SDC)))

# fill, checks and timing of the routed lane, as final.odb and final.def
$(LANE)/final.md5: $(LANE)/8_route.def FORCE
	$(call stamp,$(LANE)/8_route.def flow/lane/finish.tcl flow/backend.tcl $(LANE_FLOW) $(LANE_SDC),)
$(LANE)/final.odb: $(LANE)/final.md5
	$(call place_and_route,flow/lane/finish.tcl,$(LANE)/final.log)
$(LANE)/final.def: $(LANE)/final.odb

# GDS of the routed lane, with the kit's cell layouts
PYTHON_EXE ?= python3
KIT_LAYERS := $(call kit_file,sg13g2.lyt)
LANE_LEFS := $(TECH_LEF) $(call kit_file,lef/sg13g2_stdcell.lef) \
             $(foreach macro,$(LANE_MACROS),$(call kit_file,lef/$(macro).lef,$(SRAM_FOLDERS)))
LANE_CELL_GDS := $(call kit_file,gds/sg13g2_stdcell.gds) \
                 $(foreach macro,$(LANE_MACROS),$(call kit_file,gds/$(macro).gds,$(SRAM_FOLDERS)))

$(LANE)/9_gds.md5: $(LANE)/final.def FORCE
	$(call stamp,$(LANE)/final.def flow/gds.py $(KIT_LAYERS) $(LANE_LEFS) $(LANE_CELL_GDS),)
$(LANE)/final.gds: $(LANE)/9_gds.md5
	$(PYTHON_EXE) flow/gds.py --def $(LANE)/final.def --out $@ --lyt $(KIT_LAYERS) \
	    --lef $(LANE_LEFS) --gds $(LANE_CELL_GDS) > $(LANE)/9_gds.log 2>&1
