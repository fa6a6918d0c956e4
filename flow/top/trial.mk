# Trial metal-only change on a scratch copy of the routed top: one spare
# gate and one spare flop of one group, the flop on a clock leaf. It is not
# released, and no other target builds it.

TRIAL := $(BUILD)/trial

.PHONY: trial trial-nets

trial: $(TRIAL)/final.gds $(TRIAL)/nets_base.rpt $(TRIAL)/nets_trial.rpt

$(eval $(call metal_change,$(TRIAL),flow/top/trial.tcl,trial.rpt))
$(TRIAL)/trial_objects.tcl: $(TRIAL)/8_route.odb

# timing and wiring of the touched nets, on the base top and on the trial
trial-nets: $(TRIAL)/nets_base.rpt $(TRIAL)/nets_trial.rpt

$(TRIAL)/nets_base.rpt: $(TOP)/final.odb $(TRIAL)/trial_objects.tcl flow/top/change_nets.tcl
	NETS_OBJECTS=$(TRIAL)/trial_objects.tcl NETS_DB=$(TOP)/final.odb NETS_SPEF=$(TOP)/final.spef NETS_REPORT=$@ \
	    $(call place_and_route,flow/top/change_nets.tcl,$(TRIAL)/nets_base.log)
	cat $@

$(TRIAL)/nets_trial.rpt: $(TRIAL)/final.odb $(TRIAL)/trial_objects.tcl flow/top/change_nets.tcl
	NETS_OBJECTS=$(TRIAL)/trial_objects.tcl NETS_DB=$(TRIAL)/final.odb NETS_SPEF=$(TRIAL)/final.spef NETS_REPORT=$@ \
	    $(call place_and_route,flow/top/change_nets.tcl,$(TRIAL)/nets_trial.log)
	cat $@
