# hand-off constraints of both levels, and the lane's budget set
HANDOFF_SDC_OUT ?= $(BUILD)/handoff_sdc
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS := aphid_lane aphid_ssp
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C

# These sessions run in OpenROAD, whose timer sign-off uses. The router's
# own timer left out the common clock path credit on delays counted from a
# register's clock pin, and gave the lane's sample bus 0.127 ns less slack
# than sign-off with the same constraints and parasitics.
HANDOFF_TIMER := openroad -no_init -no_splash -threads 1 -exit

# one session: $(call handoff_session,STEP,LEVEL,MODE,CORNER,OUT,LOG,SDC[,LAYOUT_DIR,SIGNOFF_DIR]),
# where the layout and the sign-off run default to the level's own
handoff_session = HANDOFF_STEP=$(1) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
    HANDOFF_NETLIST=$(or $(8),$(BUILD)/$(2))/final.v \
    HANDOFF_SPEF=$(or $(9),$(HANDOFF_SIGNOFF)/$(2))/parasitics/$(handoff_corner_$(4)).spef \
    HANDOFF_OUT=$(5) HANDOFF_SDC=$(7) $(HANDOFF_TIMER) -log $(6) scripts/handoff_sdc.tcl > /dev/null \
    || { grep -E '^Error' $(6) || tail -n 3 $(6); echo "$(2) $(3) $(4): the session failed, log in $(6)"; exit 1; }

handoff_name = $(1).$(2).$(handoff_corner_$(3))
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_SDC_OUT)/$(call handoff_name,$(level),$(mode),$(corner)).sdc)))
HANDOFF_TIMING_FILES := $(patsubst $(HANDOFF_SDC_OUT)/%.sdc,$(HANDOFF_SDC_OUT)/timing/%.tsv,$(HANDOFF_SDC_FILES))
LANE_BUDGET_FILES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_OUT)/aphid_lane.budgets.$(mode).sdc)

# The layouts and sign-off's parasitics are read where they lie, so that no
# stage of the flow is rebuilt for these files. A missing one fails the session.
define handoff_rules
$(HANDOFF_SDC_OUT)/$(call handoff_name,$(1),$(2),$(3)).sdc: scripts/handoff_sdc.tcl constraints/$(1).$(2).sdc FORCE
	@mkdir -p $$(@D)/logs
	@$$(call handoff_session,write,$(1),$(2),$(3),$$@,$$(@D)/logs/$$(basename $$(@F)).log,)
	@echo "wrote $$@"

$(HANDOFF_SDC_OUT)/timing/$(call handoff_name,$(1),$(2),$(3)).tsv: $(HANDOFF_SDC_OUT)/$(call handoff_name,$(1),$(2),$(3)).sdc
	@mkdir -p $$(@D)
	@$$(call handoff_session,time,$(1),$(2),$(3),$$@,$$(basename $$@).log,$$<)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_rules,$(level),$(mode),$(corner))))))

$(LANE_BUDGET_FILES) &: scripts/lane_budget_sdc.py signoff/aphid_lane.toml signoff/aphid_lane.limits.toml FORCE
	python3 scripts/lane_budget_sdc.py --config signoff/aphid_lane.toml --netlist $(BUILD)/aphid_lane/final.v \
	    --out $(HANDOFF_SDC_OUT)

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-fault

handoff-sdc: $(HANDOFF_SDC_FILES) $(LANE_BUDGET_FILES)

# Each hand-off file, timed on the hand-off netlist with sign-off's
# parasitics, must give sign-off's slack of every check it reports.
check-handoff-sdc: $(HANDOFF_TIMING_FILES)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	    python3 scripts/compare_handoff_slack.py --report $(HANDOFF_SIGNOFF)/$$level/report.json \
	        --out $(HANDOFF_SDC_OUT)/$$level.slack.rpt \
	        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	            $(HANDOFF_SDC_OUT)/$$level.$(mode).$(handoff_corner_$(corner)).sdc)) || status=1; \
	done; \
	exit $$status

# A copy of the lane's functional file at the slow corner whose port delays
# count from the clock port, as if the mean clock arrival had been left out,
# must fail the comparison.
HANDOFF_FAULT_OUT := $(HANDOFF_SDC_OUT)/fault
HANDOFF_FAULT_BASE := $(HANDOFF_SDC_OUT)/$(call handoff_name,aphid_lane,func,slow)

check-handoff-sdc-fault: $(HANDOFF_FAULT_BASE).sdc
	@mkdir -p $(HANDOFF_FAULT_OUT)/timing
	awk '/ reaches its registers / { for (i = 1; i < NF; i++) if ($$i == "registers") mean[$$2] = $$(i + 1) } \
	    /^set_(input|output)_delay / { \
	        for (i = 2; i < NF; i++) { if ($$i == "-clock") clock = $$(i + 1); if ($$i == "-max" || $$i == "-min") at = i + 1 } \
	        $$at = $$at + ($$1 == "set_input_delay" ? -mean[clock] : mean[clock]) } 1' \
	    $< > $(HANDOFF_FAULT_OUT)/$(notdir $<)
	@cmp -s $< $(HANDOFF_FAULT_OUT)/$(notdir $<) && { echo "$@: the copy was not changed"; exit 1; } || true
	@$(call handoff_session,time,aphid_lane,func,slow,$(HANDOFF_FAULT_OUT)/timing/$(notdir $(<:.sdc=.tsv)),$(HANDOFF_FAULT_OUT)/timing/$(notdir $(<:.sdc=.log)),$(HANDOFF_FAULT_OUT)/$(notdir $<))
	@if python3 scripts/compare_handoff_slack.py --report $(HANDOFF_SIGNOFF)/aphid_lane/report.json \
	        --out $(HANDOFF_FAULT_OUT)/aphid_lane.slack.rpt $(HANDOFF_FAULT_OUT)/$(notdir $<); then \
	    echo "$@: port delays from the clock port passed"; exit 1; \
	else \
	    echo "$@: port delays from the clock port were found"; \
	fi
