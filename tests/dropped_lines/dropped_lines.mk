DROPPED_LINES_OUT ?= build/dropped_lines
DROPPED_LINES_TIMEOUT_S ?= 600
DROPPED_LINES_PERIODS := 7.692 8.695

include tests/harness/harness.mk

# the top's RTL from a folder, with the converter's model in place of its empty module:
# $(call dropped_lines_files,RTL_DIR)
dropped_lines_files = $(HARNESS_MODELS) $(HARNESS_CONVERTER) \
    $(patsubst rtl/%,$(1)/%,$(filter-out rtl/rx_converter.sv,$(call design_files,aphid_ssp))) \
    tests/dropped_lines/dropped_lines_tb.sv

.PHONY: dropped-lines dropped-lines-fault

# a dropped line whose last lane passes in the last frame that runs, at both clock periods
dropped-lines:
	@mkdir -p $(DROPPED_LINES_OUT)
	@$(call harness_require,dropped-lines,rtl,$(call dropped_lines_files,rtl))
	@for period in $(DROPPED_LINES_PERIODS); do \
	    log=$(DROPPED_LINES_OUT)/rtl_$$period.log; \
	    timeout $(DROPPED_LINES_TIMEOUT_S) $(call simulate_small,dropped_lines_tb,$(call dropped_lines_files,rtl),+period_ns=$$period) \
	        > $$log 2>&1; \
	    status=$$?; \
	    $(call harness_verdict,dropped-lines,$$period,$$log); \
	done

# Release 3.0's motion stage, whose clock gate closed with the count's pulse
# still set, must fail on the count.
dropped-lines-fault:
	@rm -rf $(DROPPED_LINES_OUT)/late_count; mkdir -p $(DROPPED_LINES_OUT)/late_count
	@cp -r rtl $(DROPPED_LINES_OUT)/late_count/rtl
	@patch -s -p1 --no-backup-if-mismatch -d $(DROPPED_LINES_OUT)/late_count < tests/dropped_lines/late_count.patch \
	    || { echo "$@: the patch does not apply"; exit 1; }
	@timeout $(DROPPED_LINES_TIMEOUT_S) $(call simulate_small,dropped_lines_tb,$(call dropped_lines_files,$(DROPPED_LINES_OUT)/late_count/rtl),+period_ns=8.695) \
	    > $(DROPPED_LINES_OUT)/late_count/run.log 2>&1; \
	status=$$?; \
	grep -h -m 2 -E 'dropped-lines aphid_ssp: ' $(DROPPED_LINES_OUT)/late_count/run.log; \
	if [ $$status -eq 0 ] || grep -q '^dropped-lines aphid_ssp: PASS$$' $(DROPPED_LINES_OUT)/late_count/run.log; then \
	    echo "$@: the late count passed"; exit 1; \
	fi; \
	if ! grep -q 'DROPPED count' $(DROPPED_LINES_OUT)/late_count/run.log; then \
	    tail -n 20 $(DROPPED_LINES_OUT)/late_count/run.log; echo "$@: the run failed, but not on the count"; exit 1; \
	fi; \
	echo "$@: the late count was found"
