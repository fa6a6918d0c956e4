RING_REPLY_OUT ?= build/ring_reply
RING_REPLY_TIMEOUT_S ?= 300
RING_REPLY_PERIODS := 7.692 8.695

include tests/harness/harness.mk

# the top's RTL from a folder, with the converter's model in place of its empty module:
# $(call ring_reply_files,RTL_DIR)
ring_reply_files = $(HARNESS_MODELS) $(HARNESS_CONVERTER) \
    $(patsubst rtl/%,$(1)/%,$(filter-out rtl/rx_converter.sv,$(call design_files,aphid_ssp))) \
    tests/ring_reply/ring_reply_tb.sv

.PHONY: ring-reply ring-reply-fault

# rst_n alone from each byte of a leaving reply, at both clock periods
ring-reply:
	@mkdir -p $(RING_REPLY_OUT)
	@$(call harness_require,ring-reply,rtl,$(call ring_reply_files,rtl))
	@for period in $(RING_REPLY_PERIODS); do \
	    log=$(RING_REPLY_OUT)/rtl_$$period.log; \
	    timeout $(RING_REPLY_TIMEOUT_S) $(call simulate_small,ring_reply_tb,$(call ring_reply_files,rtl),+period_ns=$$period) \
	        > $$log 2>&1; \
	    status=$$?; \
	    $(call harness_verdict,ring-reply,$$period,$$log); \
	done

# Release 3.0's output stage, which read each byte from the FIFO under the
# joined reset of both domains, must fail with a cut reply.
ring-reply-fault:
	@rm -rf $(RING_REPLY_OUT)/cut_reply; mkdir -p $(RING_REPLY_OUT)/cut_reply
	@cp -r rtl $(RING_REPLY_OUT)/cut_reply/rtl
	@patch -s -p1 --no-backup-if-mismatch -d $(RING_REPLY_OUT)/cut_reply < tests/ring_reply/cut_reply.patch \
	    || { echo "$@: the patch does not apply"; exit 1; }
	@timeout $(RING_REPLY_TIMEOUT_S) $(call simulate_small,ring_reply_tb,$(call ring_reply_files,$(RING_REPLY_OUT)/cut_reply/rtl),+period_ns=8.695) \
	    > $(RING_REPLY_OUT)/cut_reply/run.log 2>&1; \
	status=$$?; \
	grep -h -m 4 -E '^\[.*(CUT|RESET)' $(RING_REPLY_OUT)/cut_reply/run.log; \
	if [ $$status -eq 0 ] || grep -q '^ring-reply aphid_ssp: PASS$$' $(RING_REPLY_OUT)/cut_reply/run.log; then \
	    echo "$@: the cut reply passed"; exit 1; \
	fi; \
	if ! grep -q 'CUT reply' $(RING_REPLY_OUT)/cut_reply/run.log; then \
	    tail -n 20 $(RING_REPLY_OUT)/cut_reply/run.log; echo "$@: the run failed, but not on a cut reply"; exit 1; \
	fi; \
	echo "$@: the cut reply was found"
