# Trial metal-only change on a scratch copy of the routed top: one spare
# gate and one spare flop of one group, the flop on a clock leaf. It is not
# released, and no other target builds it.

TRIAL := $(BUILD)/trial

.PHONY: trial trial-nets

trial: $(TRIAL)/final.gds $(TRIAL)/nets_base.rpt $(TRIAL)/nets_change.rpt

$(eval $(call metal_change,$(TRIAL),flow/top/trial.tcl,trial.rpt))

# timing and wiring of the touched nets, on the base top and on the trial
trial-nets: $(TRIAL)/nets_base.rpt $(TRIAL)/nets_change.rpt
