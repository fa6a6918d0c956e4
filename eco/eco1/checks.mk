# Own checks of release 1.1, run from the patched copy. Include after
# eco1.mk and the own checks of release 1.0, whose macros these reuse.

ECO1_NETLIST ?= $(ECO1)/final.v
# the change leaves the chains as they are
ECO1_CHAINS ?= $(TOP)/scan_chains.txt
ECO1_CHECKS_OUT ?= $(ECO1)/checks
ECO1_BENCH_TIMEOUT_S ?= 600

ECO1_CONVERTER = $(ECO1_SRC)/tb/rx_converter_feed_pkg.sv $(ECO1_SRC)/tb/rx_converter_model.sv

# RTL of a design file, with the converter's model in place of its empty module
eco1_rtl = $(filter-out %/rx_converter.sv,\
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

.PHONY: eco1-checks eco1-reset-x-rtl-top eco1-reset-x-netlist-top eco1-scan-shift-top \
        eco1-scan-shift-en-on-base eco1-bench-on-base

eco1-checks: eco1-reset-x-rtl-top eco1-reset-x-netlist-top eco1-scan-shift-top \
    eco1-scan-shift-en-on-base eco1-bench-on-base

# four-state reset
ECO1_RESET_X_BENCH = $(ECO1_SRC)/tests/reset_x/reset_x_top_tb.sv

eco1-reset-x-rtl-top eco1-reset-x-netlist-top: RESET_X_OUT = $(ECO1_CHECKS_OUT)/reset_x

eco1-reset-x-rtl-top: eco1-sources
	$(call reset_x_run,rtl_top,reset_x_top_tb,$(HARNESS_MODELS) $(ECO1_CONVERTER) \
	    $(filter-out %/rx_converter.sv,$(ECO1_RTL)) $(ECO1_RESET_X_BENCH))

eco1-reset-x-netlist-top: eco1-sources
	$(call reset_x_run,netlist_top,reset_x_top_tb,$(HARNESS_MODELS) $(ECO1_CONVERTER) \
	    $(RESET_X_LANE_FILES_$(RESET_X_TOP_LANE)) $(ECO1_NETLIST) $(ECO1_RESET_X_BENCH))

# scan shift
ECO1_SCAN_SHIFT_FILES = $(HARNESS_MODELS) $(ECO1_CONVERTER) $(SCAN_SHIFT_LANE_NETLIST) $(1) \
    $(ECO1_SRC)/tests/scan_shift/scan_shift_driver.sv $(ECO1_SRC)/tests/scan_shift/scan_shift_top_tb.sv

eco1-scan-shift-top eco1-scan-shift-en-on-base: SCAN_SHIFT_OUT = $(ECO1_CHECKS_OUT)/scan_shift

eco1-scan-shift-top: eco1-sources
	@mkdir -p $(SCAN_SHIFT_OUT)
	tclsh tests/scan_shift/chain_lengths.tcl $(ECO1_CHAINS) $(SCAN_SHIFT_OUT)/top.plusargs \
	    --lane $(SCAN_SHIFT_LANE_CHAINS)
	$(call scan_shift_simulate,top,scan_shift_top_tb,$(call ECO1_SCAN_SHIFT_FILES,$(ECO1_NETLIST)),$(SCAN_SHIFT_OUT)/top.plusargs)
	$(call scan_shift_verdict,top)

# In release 1.0 the pin register that drives en is on a chain, so en
# follows the pattern. The target passes only when the patched bench fails
# there on en alone, with every chain shifting cleanly.
eco1-scan-shift-en-on-base: eco1-sources
	@mkdir -p $(SCAN_SHIFT_OUT)
	tclsh tests/scan_shift/chain_lengths.tcl $(SCAN_SHIFT_TOP_CHAINS) $(SCAN_SHIFT_OUT)/base.plusargs \
	    --lane $(SCAN_SHIFT_LANE_CHAINS)
	$(call scan_shift_simulate,en_on_base,scan_shift_top_tb,$(call ECO1_SCAN_SHIFT_FILES,$(SCAN_SHIFT_TOP_NETLIST)),$(SCAN_SHIFT_OUT)/base.plusargs)
	@log=$(SCAN_SHIFT_OUT)/en_on_base.log; \
	grep -h 'scan-shift aphid_ssp en:' $$log; \
	grep -h '^scan-shift aphid_ssp chain' $$log; \
	status=$$(cat $(SCAN_SHIFT_OUT)/en_on_base.status); \
	if [ $$status -eq 0 ] || grep -q '^scan-shift [a-z_]*: PASS$$' $$log; then \
	    echo "scan-shift en_on_base: en stayed low on release 1.0"; exit 1; \
	fi; \
	if ! awk '/^scan-shift aphid_ssp chain [0-9]+:/ { chains++; if ($$8 + $$11 > 0) others++ } \
	        /^scan-shift aphid_ssp en: [0-9]+ samples/ { high = $$11 } \
	        END { exit !(chains == 5 && !others && high > 0) }' $$log; then \
	    tail -n 30 $$log; \
	    echo "scan-shift en_on_base: the run did not fail on en alone (exit $$status)"; exit 1; \
	fi; \
	echo "scan-shift en_on_base: en followed the chains on release 1.0, as it must"

# The patched top bench on the release 1.0 RTL. The target passes only when
# the run fails on the converter's reset value.
ECO1_BENCH_FILES = $(HARNESS_MODELS) $(ECO1_SRC)/tb/aphid_bench_pkg.sv $(ECO1_CONVERTER) $(1) \
    $(ECO1_SRC)/tb/aphid_ssp_tb.sv

eco1-bench-on-base: eco1-sources
	@mkdir -p $(ECO1_CHECKS_OUT)
	@$(call harness_require,eco1-bench,on_base,$(call ECO1_BENCH_FILES,$(call eco1_rtl,aphid_ssp)))
	@log=$(ECO1_CHECKS_OUT)/bench_on_base.log; \
	timeout $(ECO1_BENCH_TIMEOUT_S) $(call simulate_four_state,aphid_ssp_tb,$(call ECO1_BENCH_FILES,$(call eco1_rtl,aphid_ssp)),+test=reset_clk +period_ns=8.695) \
	    > $$log 2>&1; \
	status=$$?; \
	grep -h -m 12 'MISMATCH' $$log; \
	grep -h '^reset_clk: ' $$log; \
	if [ $$status -gt 1 ] || ! grep -q '^BENCH FAIL$$' $$log || grep -q '^BENCH PASS$$' $$log; then \
	    tail -n 30 $$log; \
	    echo "eco1-bench on_base: the run did not fail (exit $$status), log in $$log"; exit 1; \
	fi; \
	if ! grep -q -E 'MISMATCH (en is [1x] at clk cycle [0-9]+, [0-9]+ edges after rst_n fell|.*CONV_CTRL: ring frame 0100000000000000 returned 0100000100000001)' $$log; then \
	    echo "eco1-bench on_base: the run failed, but not on the reset value of en or CONV_CTRL"; exit 1; \
	fi; \
	echo "eco1-bench on_base: the bench fails on the converter enable of release 1.0, as it must"
