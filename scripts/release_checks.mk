# drop-in and power checks of release 3.0 against release 2.1

.PHONY: check-abstract check-abstract-fault check-flat-power check-flat-power-fault

# The abstract of release 2.1 is kept in views/release_2.1, and the check
# refuses it unless it carries that release's SHA-256.
RELEASE_ABSTRACT := views/release_2.1/aphid_ssp.lef

# The abstract's rule comes with the hand-off views, which are included
# later, so the prerequisite names the file itself.
check-abstract: $(TOP)/aphid_ssp.lef
	python3 scripts/check_abstract.py --abstract $(TOP_ABSTRACT) --release $(RELEASE_ABSTRACT)

# one pin moved by a track, and two pins swapped, must each fail
check-abstract-fault: $(TOP)/aphid_ssp.lef
	@mkdir -p $(BUILD)/abstract_fault
	awk '/^  PIN clk$$/ { moved = 1 } moved && /RECT/ && !done { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1 } 1' \
	    $(TOP_ABSTRACT) > $(BUILD)/abstract_fault/moved.lef
	@if python3 scripts/check_abstract.py --abstract $(BUILD)/abstract_fault/moved.lef --release $(RELEASE_ABSTRACT); then \
	    echo "check-abstract-fault: a moved pin passed"; exit 1; fi
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    names = re.findall(r"^  PIN (\S+)$$", text, re.M); a, b = names[0], names[1]; \
	    text = text.replace("PIN " + a + "\n", "PIN @@\n").replace("PIN " + b + "\n", "PIN " + a + "\n").replace("PIN @@\n", "PIN " + b + "\n"); \
	    open(sys.argv[2], "w").write(text)' $(TOP_ABSTRACT) $(BUILD)/abstract_fault/swapped.lef
	@if python3 scripts/check_abstract.py --abstract $(BUILD)/abstract_fault/swapped.lef --release $(RELEASE_ABSTRACT); then \
	    echo "check-abstract-fault: two swapped pins passed"; exit 1; fi
	@echo "check-abstract-fault: the moved and the swapped pin were both refused"

# The block's flat power at the workload may be release 2.1's figure scaled
# from 115 to 130 MHz, plus 5%: 134.100 x 130 / 115 x 1.05 = 159.2 mW.
# Release 2.1 measured 134.100 mW (release 2.1 change record, run 44).
FLAT_POWER_BASELINE_MW ?= 134.100
FLAT_POWER_SHARE ?= 1.186957

# an earlier release's figure that the result is set beside, as NAME:MW
FLAT_POWER_BESIDE ?= release 2.1:134.100

flat_power_verdict = awk -v base=$(2) -v share=$(FLAT_POWER_SHARE) -v beside="$(FLAT_POWER_BESIDE)" \
    '$$1 == "block" && $$2 ~ /^[0-9.]+$$/ { found = 1; measured = $$2 } \
     END { if (!found) { print "check-flat-power: no block figure in $(1)"; exit 1 } \
           limit = base * share; \
           printf "check-flat-power: %.3f mW against %.3f mW (%.1f%% of %.3f)\n", measured, limit, 100 * measured / base, base; \
           if (split(beside, earlier, ":") == 2) \
               printf "check-flat-power: %+.3f mW (%+.2f%%) against %s at %.3f mW\n", measured - earlier[2], \
                   100 * (measured - earlier[2]) / earlier[2], earlier[1], earlier[2]; \
           exit !(measured <= limit) }' $(1)

check-flat-power: flat-power
	$(call flat_power_verdict,$(FLAT_POWER_OUT)/flat_power.rpt,$(FLAT_POWER_BASELINE_MW))

# the same report against a limit 5% below its own figure must fail, and so must a report without its figure
check-flat-power-fault: flat-power
	@baseline=$$(awk '$$1 == "block" { printf "%.6f", 0.95 * $$2 / $(FLAT_POWER_SHARE) }' $(FLAT_POWER_OUT)/flat_power.rpt); \
	if $(call flat_power_verdict,$(FLAT_POWER_OUT)/flat_power.rpt,$$baseline); then \
	    echo "check-flat-power-fault: a figure 5% over its limit passed"; exit 1; fi
	@grep -v '^block' $(FLAT_POWER_OUT)/flat_power.rpt > $(FLAT_POWER_OUT)/flat_power_cut.rpt; \
	if $(call flat_power_verdict,$(FLAT_POWER_OUT)/flat_power_cut.rpt,$(FLAT_POWER_BASELINE_MW)); then \
	    echo "check-flat-power-fault: a report without its figure passed"; exit 1; fi
	@echo "check-flat-power-fault: both bad inputs were refused"

.PHONY: check-lane-views-power check-lane-views-power-fault

# The top's sign-off counts each lane at its own run's power only while the
# lane's timing views carry none, so a view with a power group fails.
lane_views_without_power = awk '/^[ \t]*(cell_)?leakage_power[ \t]*(\(|:)|^[ \t]*internal_power[ \t]*\(/ \
        { printf "check-lane-views-power: %s:%d holds power: %s\n", FILENAME, FNR, $$0; bad = 1 } \
    END { if (NR == 0) { print "check-lane-views-power: no view read"; exit 1 } exit bad }' $(1)

check-lane-views-power: $(LANE_VIEWS)
	@$(call lane_views_without_power,$(filter %.lib,$(LANE_VIEWS)))
	@echo "check-lane-views-power: $(words $(filter %.lib,$(LANE_VIEWS))) lane views without power"

# a copy of the slow view with a leakage figure must fail
check-lane-views-power-fault: $(LANE_VIEWS)
	@mkdir -p $(BUILD)/lane_views_fault
	awk '{ print } /^[ \t]*cell[ \t]*\(/ && !done { print "    cell_leakage_power : 1000.0;"; done = 1 }' \
	    $(firstword $(filter %slow_1p08V_125C.lib,$(LANE_VIEWS))) > $(BUILD)/lane_views_fault/aphid_lane.lib
	@if $(call lane_views_without_power,$(BUILD)/lane_views_fault/aphid_lane.lib); then \
	    echo "check-lane-views-power-fault: a view with power passed"; exit 1; fi
	@echo "check-lane-views-power-fault: the view with power was refused"
