# Trial metal-only change on a scratch copy of the routed top: one spare
# gate and one spare flop of one group, the flop on a clock leaf. It is not
# released, and no other target builds it.

TRIAL := $(BUILD)/trial

.PHONY: trial trial-nets

trial: $(TRIAL)/final.gds $(TRIAL)/nets_base.rpt $(TRIAL)/nets_trial.rpt

$(TRIAL)/%: export BUILD_DIR = $(TRIAL)
$(TRIAL)/%: export TRIAL_START = $(TOP)

# the change and the routing of its nets, as 8_route
$(TRIAL)/8_route.md5: $(TOP)/final.odb FORCE
	$(call stamp,$(TOP)/final.odb flow/top/trial.tcl flow/backend.tcl $(TOP_VIEWS),)
$(TRIAL)/8_route.odb: $(TRIAL)/8_route.md5
	$(call place_and_route,flow/top/trial.tcl,$(TRIAL)/8_route.log)
	cat $(TRIAL)/trial.rpt
$(TRIAL)/8_route.def: $(TRIAL)/8_route.odb
$(TRIAL)/trial_objects.tcl: $(TRIAL)/8_route.odb

# the top's own finishing step: fill, routing checks, extraction, timing
$(TRIAL)/final.md5: $(TRIAL)/8_route.def FORCE
	$(call stamp,$(TRIAL)/8_route.def flow/top/finish.tcl flow/backend.tcl $(TOP_VIEWS),)
$(TRIAL)/final.odb: $(TRIAL)/final.md5
	$(call place_and_route,flow/top/finish.tcl,$(TRIAL)/final.log)
	cat $(TRIAL)/final.rpt
$(TRIAL)/final.def: $(TRIAL)/final.odb

$(TRIAL)/9_gds.md5: $(TRIAL)/final.def $(LANE)/final.gds FORCE
	$(call stamp,$(TRIAL)/final.def flow/gds.py $(KIT_LAYERS) $(TOP_LEFS) $(TOP_CELL_GDS) $(LANE)/final.gds,)
$(TRIAL)/final.gds: $(TRIAL)/9_gds.md5
	$(PYTHON_EXE) flow/gds.py --def $(TRIAL)/final.def --out $@ --lyt $(KIT_LAYERS) --lef $(TOP_LEFS) \
	    --gds $(TOP_CELL_GDS) --blocks $(LANE)/final.gds --black-box rx_converter > $(TRIAL)/9_gds.log 2>&1

# timing and wiring of the touched nets, on the base top and on the trial
trial-nets: $(TRIAL)/nets_base.rpt $(TRIAL)/nets_trial.rpt

$(TRIAL)/nets_base.rpt: $(TOP)/final.odb $(TRIAL)/trial_objects.tcl flow/top/trial_nets.tcl
	NETS_DB=$(TOP)/final.odb NETS_SPEF=$(TOP)/final.spef NETS_REPORT=$@ \
	    $(call place_and_route,flow/top/trial_nets.tcl,$(TRIAL)/nets_base.log)
	cat $@

$(TRIAL)/nets_trial.rpt: $(TRIAL)/final.odb $(TRIAL)/trial_objects.tcl flow/top/trial_nets.tcl
	NETS_DB=$(TRIAL)/final.odb NETS_SPEF=$(TRIAL)/final.spef NETS_REPORT=$@ \
	    $(call place_and_route,flow/top/trial_nets.tcl,$(TRIAL)/nets_trial.log)
	cat $@
