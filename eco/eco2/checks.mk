# Own checks of release 2.1: the rules of release 2.0 on the changed top,
# with its netlist, parasitics and database, and on the patched copy's RTL,
# benches and converter model. Include after eco2.mk and the own checks of
# release 2.0, whose rules these reuse.

ECO2_NETLIST ?= $(ECO2)/final.v
# the change leaves the chains of release 2.0 as they are
ECO2_CHAINS ?= $(TOP)/scan_chains.txt
ECO2_CHECKS_OUT ?= $(ECO2)/checks
ECO2_SIGNOFF := $(HANDOFF_SIGNOFF)/aphid_ssp_eco2

ECO2_CONVERTER = $(ECO2_SRC)/tb/rx_converter_feed_pkg.sv $(ECO2_SRC)/tb/rx_converter_model.sv

# the spares that the change takes, as the sign-off configuration's frozen
# table lists them
ECO2_SPARES := spare_g0_flop spare_g0_and2 spare_g0_or2 spare_g0_nand2_0

.PHONY: eco2-own-checks eco2-flat-timing eco2-check-top-layout eco2-measure-clocks eco2-count-sample-registers \
        eco2-count-sample-registers-fault eco2-reset-x-rtl-top eco2-reset-x-netlist-top eco2-reset-x-fault \
        eco2-scan-shift-top eco2-scan-shift-fault eco2-check-spares eco2-check-spares-fault eco2-flat-power \
        eco2-check-flat-power eco2-pin-table

# every own check of the changed top, and the fault of each check that
# release 2.1 added
# release 2.1; those of the second list read the sign-off run's parasitics
ECO2_CHECKS_LAYOUT := eco2-flat-timing eco2-check-top-layout eco2-measure-clocks eco2-count-sample-registers \
    eco2-reset-x-rtl-top eco2-reset-x-netlist-top eco2-scan-shift-top eco2-check-handoff-views \
    eco2-check-spares check-masks eco2-equiv-synthesis eco2-bench-on-base eco2-bench-discard-two \
    eco2-count-sample-registers-fault eco2-reset-x-fault eco2-scan-shift-fault eco2-check-abstract-fault \
    eco2-check-spares-fault check-masks-fault eco2-equiv-synthesis-fault
ECO2_CHECKS_AFTER_SIGNOFF := eco2-check-handoff-sdc eco2-check-flat-power

eco2-own-checks: $(ECO2)/final.gds $(ECO2)/1_synth.v eco2-sources
	$(MAKE) -k $(ECO2_CHECKS_LAYOUT) $(ECO2_CHECKS_AFTER_SIGNOFF)

# flat timing of both levels at every corner, with the converter interface
# at the macro pins
ECO2_FLAT_OUT := $(ECO2)/flat_timing

eco2-flat-timing: $(ECO2)/final.odb
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO2)/final.v FLAT_TOP_SPEF=$(ECO2)/final.spef FLAT_OUT=$(ECO2_FLAT_OUT)
	@grep -h -E '^(slow|typ|fast)_converter_' $(foreach corner,$(FLAT_CORNERS),$(ECO2_FLAT_OUT)/$(corner).rpt)

# keep-out, wiring over the converter and the analog supply drop, and the
# clock arrivals
ECO2_CHECK_OUT := $(ECO2)/layout_checks

eco2-check-top-layout: $(ECO2)/final.odb
	$(MAKE) check-top-layout TOP_DEF=$(ECO2)/final.def LAYOUT_CHECK_OUT=$(ECO2_CHECK_OUT)

eco2-measure-clocks: $(ECO2)/final.odb
	$(MAKE) measure-clocks CLOCK_TOP_DB=$(ECO2)/final.odb CLOCK_TOP_NETLIST=$(ECO2)/final.v LAYOUT_CHECK_OUT=$(ECO2_CHECK_OUT)

# The sample path keeps release 2.0's two registers from the macro pins to
# every lane, in the patched RTL's synthesis and in the routed change.
ECO2_SAMPLE_REGISTERS := 2

eco2-count-sample-registers: $(ECO2)/1_synth.v $(ECO2)/final.odb
	$(MAKE) count-sample-registers COUNT_TOP_NETLIST=$(ECO2)/1_synth.v COUNT_EXPECT=$(ECO2_SAMPLE_REGISTERS)
	$(MAKE) count-sample-registers COUNT_TOP_NETLIST=$(ECO2)/final.v COUNT_LANE_NETLIST=$(LANE)/final.v \
	    COUNT_EXPECT=$(ECO2_SAMPLE_REGISTERS)

# a count of one register more than the change keeps must fail on every pin
eco2-count-sample-registers-fault: $(ECO2)/final.odb
	@mkdir -p $(ECO2_CHECKS_OUT)
	@if $(MAKE) --no-print-directory count-sample-registers COUNT_TOP_NETLIST=$(ECO2)/final.v COUNT_LANE_NETLIST=$(LANE)/final.v \
	        COUNT_EXPECT=$(shell expr $(ECO2_SAMPLE_REGISTERS) + 1) > $(ECO2_CHECKS_OUT)/count_fault.log 2>&1; then \
	    echo "$@: a count of $(shell expr $(ECO2_SAMPLE_REGISTERS) + 1) passed"; exit 1; \
	fi
	@grep '^count-sample-registers: FAIL' $(ECO2_CHECKS_OUT)/count_fault.log
	@grep -q '^count-sample-registers: FAIL, \([0-9]*\) of \1 pins$$' $(ECO2_CHECKS_OUT)/count_fault.log || \
	    { echo "$@: the count failed, but not on every pin"; exit 1; }
	@echo "$@: a count of one register more was refused on every pin"

# Four-state reset, on the patched RTL and on the changed netlist, with the
# copy's converter model. The settling register has no reset, so the bench
# also holds it known and set after each reset and after scan_mode.
ECO2_RESET_X_BENCH = $(ECO2_SRC)/tests/reset_x/reset_x_top_tb.sv
ECO2_RESET_X_RTL_FILES = $(HARNESS_MODELS) $(ECO2_CONVERTER) $(filter-out %/rx_converter.sv,$(ECO2_RTL)) \
    $(ECO2_SRC)/tests/reset_x/settling_rtl.svh $(ECO2_RESET_X_BENCH)
ECO2_RESET_X_NETLIST_FILES = $(HARNESS_MODELS) $(ECO2_CONVERTER) $(RESET_X_LANE_FILES_$(RESET_X_TOP_LANE)) $(1) \
    $(ECO2_SRC)/tests/reset_x/settling_netlist.svh $(ECO2_RESET_X_BENCH)

eco2-reset-x-rtl-top eco2-reset-x-netlist-top eco2-reset-x-fault: RESET_X_OUT = $(ECO2_CHECKS_OUT)/reset_x

eco2-reset-x-rtl-top: eco2-sources
	$(call reset_x_run,rtl_top,reset_x_top_tb,$(ECO2_RESET_X_RTL_FILES))

eco2-reset-x-netlist-top: eco2-sources $(ECO2)/final.odb
	$(call reset_x_run,netlist_top,reset_x_top_tb,$(call ECO2_RESET_X_NETLIST_FILES,$(ECO2_NETLIST)))

# A copy of the netlist whose settling flop takes its own inverted output
# as its next state never leaves the unknown state, and must fail on the
# settling register.
ECO2_RESET_X_FAULT_NETLIST = $(ECO2_CHECKS_OUT)/reset_x/settling_loop.v

eco2-reset-x-fault: eco2-sources $(ECO2)/final.odb
	@mkdir -p $(RESET_X_OUT)
	awk '/^ *sg13g2_sdfrbp_1 spare_g0_flop / { flop = 1 } \
	    flop && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(eco2_settling_n)"); changed = 1 } \
	    flop && /;$$/ { flop = 0 } 1; END { exit !changed }' $(ECO2_NETLIST) > $(ECO2_RESET_X_FAULT_NETLIST)
	@$(call harness_require,reset-x,settling_loop,$(call ECO2_RESET_X_NETLIST_FILES,$(ECO2_RESET_X_FAULT_NETLIST)))
	@timeout $(RESET_X_TIMEOUT_S) $(call simulate_four_state,reset_x_top_tb,$(call ECO2_RESET_X_NETLIST_FILES,$(ECO2_RESET_X_FAULT_NETLIST))) \
	    > $(RESET_X_OUT)/settling_loop.log 2>&1; \
	status=$$?; \
	grep -h -m 4 -E 'UNKNOWN settling|SETTLING' $(RESET_X_OUT)/settling_loop.log; \
	if [ $$status -eq 0 ] || grep -q '^reset-x aphid_ssp: PASS$$' $(RESET_X_OUT)/settling_loop.log; then \
	    echo "$@: the settling loop passed"; exit 1; \
	fi; \
	if ! grep -q 'UNKNOWN settling' $(RESET_X_OUT)/settling_loop.log || \
	        ! grep -q '^reset-x aphid_ssp: settling register set at 0 of ' $(RESET_X_OUT)/settling_loop.log; then \
	    tail -n 20 $(RESET_X_OUT)/settling_loop.log; echo "$@: the run failed, but not on the settling register"; exit 1; \
	fi; \
	echo "$@: the unknown settling register was found"

# Scan shift through every chain, with the chain lengths of release 2.0.
# The settling flop is on no chain, and en must stay low in every clk cycle
# of the run, all of which have scan_mode high.
ECO2_SCAN_SHIFT_FILES = $(HARNESS_MODELS) $(ECO2_CONVERTER) $(SCAN_SHIFT_LANE_NETLIST) $(1) \
    $(ECO2_SRC)/tests/scan_shift/scan_shift_driver.sv $(ECO2_SRC)/tests/scan_shift/scan_shift_top_tb.sv

eco2-scan-shift-top eco2-scan-shift-fault: SCAN_SHIFT_OUT = $(ECO2_CHECKS_OUT)/scan_shift

# $(call eco2_en_low,NAME): every clk cycle with en low, and at least one
eco2_en_low = awk '/^scan-shift aphid_ssp en: low in [0-9]+ of [0-9]+ clk cycles/ { seen = 1; low = $$6; all = $$8 } \
    END { exit !(seen && all > 0 && low == all) }' $(SCAN_SHIFT_OUT)/$(1).log

eco2-scan-shift-top: eco2-sources $(ECO2)/final.odb
	@mkdir -p $(SCAN_SHIFT_OUT)
	tclsh tests/scan_shift/chain_lengths.tcl $(ECO2_CHAINS) $(SCAN_SHIFT_OUT)/top.plusargs \
	    --lane $(SCAN_SHIFT_LANE_CHAINS)
	$(call scan_shift_simulate,top,scan_shift_top_tb,$(call ECO2_SCAN_SHIFT_FILES,$(ECO2_NETLIST)),$(SCAN_SHIFT_OUT)/top.plusargs)
	$(call scan_shift_verdict,top)
	@$(call eco2_en_low,top) || { echo "$@: en was not low in every shift cycle"; exit 1; }

# A copy of the netlist whose converter takes scan_mode as en must fail on
# en alone, in every shift cycle, with every chain passing.
ECO2_SCAN_SHIFT_FAULT_NETLIST = $(ECO2_CHECKS_OUT)/scan_shift/en_on_scan_mode.v

eco2-scan-shift-fault: eco2-sources $(ECO2)/final.odb
	@mkdir -p $(SCAN_SHIFT_OUT)
	awk '/^ *rx_converter u_conv / { macro = 1 } \
	    macro && /\.en\(/ { sub(/\.en\([^)]*\)/, ".en(scan_mode)"); changed = 1 } \
	    macro && /;$$/ { macro = 0 } 1; END { exit !changed }' $(ECO2_NETLIST) > $(ECO2_SCAN_SHIFT_FAULT_NETLIST)
	tclsh tests/scan_shift/chain_lengths.tcl $(ECO2_CHAINS) $(SCAN_SHIFT_OUT)/top.plusargs \
	    --lane $(SCAN_SHIFT_LANE_CHAINS)
	$(call scan_shift_simulate,en_on_scan_mode,scan_shift_top_tb,$(call ECO2_SCAN_SHIFT_FILES,$(ECO2_SCAN_SHIFT_FAULT_NETLIST)),$(SCAN_SHIFT_OUT)/top.plusargs)
	@log=$(SCAN_SHIFT_OUT)/en_on_scan_mode.log; \
	grep -h '^scan-shift aphid_ssp en:' $$log; \
	grep -h '^scan-shift aphid_ssp chain' $$log; \
	status=$$(cat $(SCAN_SHIFT_OUT)/en_on_scan_mode.status); \
	if [ $$status -eq 0 ] || grep -q '^scan-shift [a-z_]*: PASS$$' $$log; then \
	    echo "$@: en on scan_mode passed"; exit 1; \
	fi; \
	if ! awk '/^scan-shift aphid_ssp chain [0-9]+:/ { chains++; if ($$8 + $$11 > 0) others++ } \
	        /^scan-shift aphid_ssp en: low in 0 of [1-9][0-9]* clk cycles/ { high = 1 } \
	        END { exit !(chains == 5 && !others && high) }' $$log; then \
	    tail -n 30 $$log; echo "$@: the run did not fail on en alone (exit $$status)"; exit 1; \
	fi; \
	echo "$@: en high with scan_mode was found in every shift cycle"

# The spare check, told which cells the change took: those are in use and
# every other spare stays tied as in release 2.0.
ECO2_SPARE_OUT := $(ECO2)/spares

eco2-check-spares: $(ECO2)/final.odb
	$(MAKE) check-spares-top SPARE_TOP_DB=$(ECO2)/final.odb TOP_CHAINS=$(ECO2_CHAINS) SPARE_USED="$(ECO2_SPARES)" \
	    SPARE_OUT=$(ECO2_SPARE_OUT)

SPARE_LISTS += aphid_ssp_eco2:eco2-check-spares

# The change's database checked as if nothing were in use must fail on the
# used cells' pins, and release 2.0's database with the four cells named as
# used must fail on the used item.
eco2-check-spares-fault: $(ECO2)/final.odb $(TOP)/final.odb
	@mkdir -p $(ECO2_SPARE_OUT)/faults
	@if $(call spare_run,$(ECO2_SPARE_OUT)/faults,none_used,top,$(ECO2)/final.odb,$(ECO2_CHAINS),$(ECO2_SPARE_OUT)/faults/none_used.rst,); then \
	    echo "$@: the change passed with no cell in use"; exit 1; \
	fi; \
	grep -E '^FAIL ' $(ECO2_SPARE_OUT)/faults/none_used.log; \
	if ! grep -q '^FAIL outputs .*spare_g0_' $(ECO2_SPARE_OUT)/faults/none_used.log || \
	        ! grep -q '^FAIL ties .*spare_g0_' $(ECO2_SPARE_OUT)/faults/none_used.log; then \
	    echo "$@: the change failed, but not on the ties and outputs of the used cells"; exit 1; \
	fi
	@if $(call spare_run,$(ECO2_SPARE_OUT)/faults,release_2.0_used,top,$(TOP)/final.odb,$(TOP)/scan_chains.txt,$(ECO2_SPARE_OUT)/faults/release_2.0_used.rst,$(ECO2_SPARES)); then \
	    echo "$@: release 2.0 passed with the four cells in use"; exit 1; \
	fi; \
	grep -E '^FAIL ' $(ECO2_SPARE_OUT)/faults/release_2.0_used.log; \
	if ! grep -q '^FAIL used ' $(ECO2_SPARE_OUT)/faults/release_2.0_used.log; then \
	    echo "$@: release 2.0 failed, but not on the used item"; exit 1; \
	fi
	@echo "$@: both wrong lists of used cells were refused"

# Flat power of both levels at the workload, from a run of the copy's bench
# on the changed netlist and the parasitics of the change's sign-off run. It
# must stay within the share of release 1.1's figure that release 2.0 met,
# and is set beside release 2.0's (flat power record, run 41).
ECO2_FLAT_POWER_OUT := $(ECO2)/flat_power
# the runs table's row whose sign-off power the report sets beside the result
ECO2_POWER_REFERENCE ?= aphid_ssp_eco2
ECO2_FLAT_POWER_SETTINGS = FLAT_POWER_TOP_DIR=$(ECO2) FLAT_POWER_TOP_SPEF=$(ECO2_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
    FLAT_POWER_OUT=$(ECO2_FLAT_POWER_OUT) FLAT_POWER_TOP_NAME=$(ECO2_POWER_REFERENCE) FLAT_POWER_DESIGN=aphid_ssp_eco2 \
    FLAT_POWER_CONVERTER="$(ECO2_CONVERTER)" \
    FLAT_POWER_BENCH="$(ECO2_SRC)/tb/aphid_bench_pkg.sv $(ECO2_SRC)/tb/aphid_ssp_tb.sv"
RELEASE_2_0_FLAT_POWER_MW := 134.096

eco2-flat-power: eco2-sources $(ECO2)/final.odb
	$(MAKE) flat-power $(ECO2_FLAT_POWER_SETTINGS)

eco2-check-flat-power: eco2-sources $(ECO2)/final.odb
	$(MAKE) check-flat-power $(ECO2_FLAT_POWER_SETTINGS) FLAT_POWER_BESIDE="release 2.0:$(RELEASE_2_0_FLAT_POWER_MW)"

# hand-off views of the changed top, by release 2.0's rules
ECO2_VIEWS := $(call top_views,$(ECO2))

$(eval $(call level_parasitics,$(ECO2),aphid_ssp,$(TOP_LEFS)))
$(eval $(call top_view_rules,$(ECO2)))

.PHONY: eco2-views eco2-check-handoff-views eco2-check-abstract-fault

eco2-views: $(ECO2_VIEWS)

# Pins and outline are kept, so the abstract must be release 2.0's, byte
# for byte.
eco2_same_abstract = cmp $(1) $(TOP_ABSTRACT) && echo "eco2: the abstract $(1) equals release 2.0's"

eco2-check-handoff-views: $(ECO2_VIEWS) $(HANDOFF_VIEWS) $(VIEW_CHECKS)/wrapper.sdc
	$(call eco2_same_abstract,$(ECO2)/aphid_ssp.lef)
	$(call check_views,$(ECO2),$(ECO2)/handoff_views)

# an abstract with one pin a track further east must differ
eco2-check-abstract-fault: $(ECO2)/aphid_ssp.lef $(TOP_ABSTRACT)
	@mkdir -p $(ECO2_CHECKS_OUT)
	awk '/^  PIN / && !done { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1 } 1' \
	    $(ECO2)/aphid_ssp.lef > $(ECO2_CHECKS_OUT)/aphid_ssp_moved_pin.lef
	@if $(call eco2_same_abstract,$(ECO2_CHECKS_OUT)/aphid_ssp_moved_pin.lef); then \
	    echo "$@: a moved pin passed"; exit 1; \
	fi
	@echo "$@: the moved pin was found"

# hand-off constraints of the changed top, from its sign-off run's parasitics
ECO2_SDC_OUT := $(HANDOFF_SDC_OUT)/eco2
ECO2_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(ECO2_SDC_OUT)/$(call handoff_name,aphid_ssp,$(mode),$(corner)).sdc))
ECO2_TIMING_FILES := $(patsubst $(ECO2_SDC_OUT)/%.sdc,$(ECO2_SDC_OUT)/timing/%.tsv,$(ECO2_SDC_FILES))

define eco2_handoff_rules
$(ECO2_SDC_OUT)/$(call handoff_name,aphid_ssp,$(1),$(2)).sdc: scripts/handoff_sdc.tcl constraints/aphid_ssp.$(1).sdc FORCE
	@mkdir -p $$(@D)/logs
	@$$(call handoff_session,write,aphid_ssp,$(1),$(2),$$@,$$(@D)/logs/$$(basename $$(@F)).log,,$(ECO2),$(ECO2_SIGNOFF))
	@echo "wrote $$@"

$(ECO2_SDC_OUT)/timing/$(call handoff_name,aphid_ssp,$(1),$(2)).tsv: $(ECO2_SDC_OUT)/$(call handoff_name,aphid_ssp,$(1),$(2)).sdc
	@mkdir -p $$(@D)
	@$$(call handoff_session,time,aphid_ssp,$(1),$(2),$$@,$$(basename $$@).log,$$<,$(ECO2),$(ECO2_SIGNOFF))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco2_handoff_rules,$(mode),$(corner)))))

.PHONY: eco2-handoff-sdc eco2-check-handoff-sdc

eco2-handoff-sdc: $(ECO2_SDC_FILES)

# each file, timed on the changed netlist with sign-off's parasitics, must
# give the slack of every check that the change's sign-off run reports
eco2-check-handoff-sdc: $(ECO2_TIMING_FILES)
	python3 scripts/compare_handoff_slack.py --report $(ECO2_SIGNOFF)/report.json \
	    --out $(ECO2_SDC_OUT)/aphid_ssp.slack.rpt $(ECO2_SDC_FILES)

eco2-pin-table: $(ECO2)/final.odb
	$(MAKE) pin-table PIN_TABLE_DEF=$(ECO2)/final.def PIN_TABLE_OUT=$(ECO2)

# The lane is untouched by the change, so every lane file of the 2.1 set
# must equal the 2.0 set's, and so must the top's abstract:
# $(call same_lane_files,NEW_SET,OLD_SET)
same_lane_files = new=$(1); old=$(2); status=0; \
    for set in $$new $$old; do \
        test -f $$set/SHA256SUMS || { echo "check-handoff-2.1-lane: $$set holds no hand-off set"; exit 1; }; \
    done; \
    if [ "$$(cd $$new/aphid_lane && ls)" != "$$(cd $$old/aphid_lane && ls)" ]; then \
        echo "check-handoff-2.1-lane: the sets hold different lane files"; status=1; \
    fi; \
    files=0; \
    for file in $$(cd $$old && ls aphid_lane/* && echo aphid_ssp/aphid_ssp.lef); do \
        files=$$((files + 1)); \
        cmp -s $$new/$$file $$old/$$file || { echo "check-handoff-2.1-lane: $$file differs"; status=1; }; \
    done; \
    [ $$status -eq 0 ] && echo "check-handoff-2.1-lane: $$files files equal to release 2.0's ($$((files - 1)) of the lane and the top's abstract)"; \
    exit $$status

.PHONY: check-handoff-2.1-lane check-handoff-2.1-lane-fault

check-handoff-2.1-lane:
	@$(call same_lane_files,$(HANDOFF),$(HANDOFF_2_0))

# a 2.1 set whose lane abstract and top abstract each gain a line must fail
# on those two files alone
check-handoff-2.1-lane-fault:
	@test -f $(HANDOFF)/SHA256SUMS || { echo "$@: run make handoff first"; exit 1; }
	rm -rf $(BUILD)/handoff_fault && cp -r $(HANDOFF) $(BUILD)/handoff_fault
	echo "# changed" >> $(BUILD)/handoff_fault/aphid_lane/aphid_lane.lef
	echo "# changed" >> $(BUILD)/handoff_fault/aphid_ssp/aphid_ssp.lef
	@if ($(call same_lane_files,$(BUILD)/handoff_fault,$(HANDOFF_2_0))) > $(BUILD)/handoff_fault.log; then \
	    echo "$@: the changed set passed"; exit 1; \
	fi
	@cat $(BUILD)/handoff_fault.log
	@test "$$(grep -c 'differs$$' $(BUILD)/handoff_fault.log)" -eq 2 && \
	    grep -q 'aphid_lane/aphid_lane.lef differs' $(BUILD)/handoff_fault.log && \
	    grep -q 'aphid_ssp/aphid_ssp.lef differs' $(BUILD)/handoff_fault.log || \
	    { echo "$@: the check failed, but not on the two changed files alone"; exit 1; }
	@echo "$@: both changed files were found"
