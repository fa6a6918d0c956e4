SCAN_SHIFT_OUT ?= build/scan_shift
SCAN_SHIFT_TIMEOUT_S ?= 900
SCAN_SHIFT_LANE_NETLIST ?= build/aphid_lane/final.v
SCAN_SHIFT_LANE_CHAINS ?= build/aphid_lane/scan_chains.txt
SCAN_SHIFT_TOP_NETLIST ?= build/aphid_ssp/final.v
SCAN_SHIFT_TOP_CHAINS ?= build/aphid_ssp/scan_chains.txt

# flop of the lane whose scan input the broken copy moves
SCAN_SHIFT_FAULT_CHAIN ?= 1
SCAN_SHIFT_FAULT_POSITION ?= 300

include tests/harness/harness.mk

SCAN_SHIFT_LANE_FILES = $(HARNESS_MODELS) $(1) tests/scan_shift/scan_shift_driver.sv \
    tests/scan_shift/scan_shift_lane_tb.sv
SCAN_SHIFT_TOP_FILES = $(HARNESS_MODELS) $(HARNESS_CONVERTER) $(SCAN_SHIFT_LANE_NETLIST) \
    $(SCAN_SHIFT_TOP_NETLIST) tests/scan_shift/scan_shift_driver.sv tests/scan_shift/scan_shift_top_tb.sv

SCAN_SHIFT_BROKEN_NETLIST := $(SCAN_SHIFT_OUT)/aphid_lane_broken.v

# One simulation with the chain lengths of a plusargs file, its output in
# NAME.log and its exit status in NAME.status:
# $(call scan_shift_simulate,NAME,BENCH_TOP,FILES,PLUSARGS_FILE)
define scan_shift_simulate
	@$(call harness_require,scan-shift,$(1),$(3) $(4))
	@timeout $(SCAN_SHIFT_TIMEOUT_S) $(call simulate_scan_shift,$(2),$(3),$$(cat $(4))) \
	    > $(SCAN_SHIFT_OUT)/$(1).log 2>&1; \
	echo $$? > $(SCAN_SHIFT_OUT)/$(1).status
endef

# $(call scan_shift_verdict,NAME)
define scan_shift_verdict
	@status=$$(cat $(SCAN_SHIFT_OUT)/$(1).status); \
	$(call harness_verdict,scan-shift,$(1),$(SCAN_SHIFT_OUT)/$(1).log)
endef

.PHONY: scan-shift scan-shift-lane scan-shift-lane-fault scan-shift-top

scan-shift: scan-shift-lane scan-shift-lane-fault scan-shift-top

scan-shift-lane:
	@mkdir -p $(SCAN_SHIFT_OUT)
	tclsh tests/scan_shift/chain_lengths.tcl $(SCAN_SHIFT_LANE_CHAINS) $(SCAN_SHIFT_OUT)/lane.plusargs
	$(call scan_shift_simulate,lane,scan_shift_lane_tb,$(call SCAN_SHIFT_LANE_FILES,$(SCAN_SHIFT_LANE_NETLIST)),$(SCAN_SHIFT_OUT)/lane.plusargs)
	$(call scan_shift_verdict,lane)

# The top's chains run through the lane's netlist, so the lane's chain file
# gives their lane segments.
scan-shift-top:
	@mkdir -p $(SCAN_SHIFT_OUT)
	tclsh tests/scan_shift/chain_lengths.tcl $(SCAN_SHIFT_TOP_CHAINS) $(SCAN_SHIFT_OUT)/top.plusargs \
	    --lane $(SCAN_SHIFT_LANE_CHAINS)
	$(call scan_shift_simulate,top,scan_shift_top_tb,$(SCAN_SHIFT_TOP_FILES),$(SCAN_SHIFT_OUT)/top.plusargs)
	$(call scan_shift_verdict,top)
	@$(call scan_shift_en_low,top) || { echo "$@: en was not low in every shift cycle"; exit 1; }

# The converter's en must stay low in every clk cycle of the run, all of
# which have scan_mode high: $(call scan_shift_en_low,NAME)
scan_shift_en_low = awk '/^scan-shift aphid_ssp en: low in [0-9]+ of [0-9]+ clk cycles/ { seen = 1; low = $$6; all = $$8 } \
    END { exit !(seen && all > 0 && low == all) }' $(SCAN_SHIFT_OUT)/$(1).log

# A copy of the netlist whose converter takes scan_mode as en must fail on
# en alone, in every shift cycle, with every chain passing.
SCAN_SHIFT_EN_FAULT_NETLIST = $(SCAN_SHIFT_OUT)/en_on_scan_mode.v

.PHONY: scan-shift-top-fault

scan-shift-top-fault:
	@mkdir -p $(SCAN_SHIFT_OUT)
	awk '/^ *rx_converter u_conv / { macro = 1 } \
	    macro && /\.en\(/ { sub(/\.en\([^)]*\)/, ".en(scan_mode)"); changed = 1 } \
	    macro && /;$$/ { macro = 0 } 1; END { exit !changed }' $(SCAN_SHIFT_TOP_NETLIST) > $(SCAN_SHIFT_EN_FAULT_NETLIST)
	tclsh tests/scan_shift/chain_lengths.tcl $(SCAN_SHIFT_TOP_CHAINS) $(SCAN_SHIFT_OUT)/top.plusargs \
	    --lane $(SCAN_SHIFT_LANE_CHAINS)
	$(call scan_shift_simulate,en_on_scan_mode,scan_shift_top_tb,$(HARNESS_MODELS) $(HARNESS_CONVERTER) $(SCAN_SHIFT_LANE_NETLIST) \
	    $(SCAN_SHIFT_EN_FAULT_NETLIST) tests/scan_shift/scan_shift_driver.sv tests/scan_shift/scan_shift_top_tb.sv,$(SCAN_SHIFT_OUT)/top.plusargs)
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

# The lane's netlist with one flop shifting from the scan input of the flop
# before it, which makes that chain one shorter than its file says. The
# target passes only when the run fails on that chain alone, in both the
# flush and the hold test.
scan-shift-lane-fault:
	@mkdir -p $(SCAN_SHIFT_OUT)
	tclsh tests/scan_shift/chain_lengths.tcl $(SCAN_SHIFT_LANE_CHAINS) $(SCAN_SHIFT_OUT)/lane.plusargs
	tclsh tests/scan_shift/break_chain.tcl $(SCAN_SHIFT_LANE_NETLIST) $(SCAN_SHIFT_LANE_CHAINS) \
	    $(SCAN_SHIFT_FAULT_CHAIN) $(SCAN_SHIFT_FAULT_POSITION) $(SCAN_SHIFT_BROKEN_NETLIST)
	$(call scan_shift_simulate,lane_fault,scan_shift_lane_tb,$(call SCAN_SHIFT_LANE_FILES,$(SCAN_SHIFT_BROKEN_NETLIST)),$(SCAN_SHIFT_OUT)/lane.plusargs)
	@grep -h '^scan-shift aphid_lane chain [0-9]*:' $(SCAN_SHIFT_OUT)/lane_fault.log; \
	status=$$(cat $(SCAN_SHIFT_OUT)/lane_fault.status); \
	if [ $$status -eq 0 ] || grep -q '^scan-shift [a-z_]*: PASS$$' $(SCAN_SHIFT_OUT)/lane_fault.log; then \
	    echo "scan-shift lane_fault: the broken chain passed"; exit 1; \
	fi; \
	if ! awk -v broken=$(SCAN_SHIFT_FAULT_CHAIN) ' \
	        /^scan-shift aphid_lane chain [0-9]+:/ { \
	            chains++; \
	            if ($$4 + 0 == broken) { found = $$8 > 0 && $$11 > 0 } else if ($$8 + $$11 > 0) { others++ } \
	        } \
	        END { exit !(chains == 4 && found && !others) }' $(SCAN_SHIFT_OUT)/lane_fault.log; then \
	    tail -n 30 $(SCAN_SHIFT_OUT)/lane_fault.log; \
	    echo "scan-shift lane_fault: the run did not fail on chain $(SCAN_SHIFT_FAULT_CHAIN) alone (exit $$status)"; \
	    exit 1; \
	fi; \
	echo "scan-shift lane_fault: chain $(SCAN_SHIFT_FAULT_CHAIN) failed as it must, the others passed"
