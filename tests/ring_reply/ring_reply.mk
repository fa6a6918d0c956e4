RING_REPLY_OUT ?= build/ring_reply

include tests/harness/harness.mk

.PHONY: ring-reply ring-reply-fault

# rst_n alone from each byte of a leaving reply, at both clock periods
ring-reply:
	$(call top_rtl_bench,ring-reply,ring_reply_tb,tests/ring_reply/ring_reply_tb.sv,$(RING_REPLY_OUT),7.692 8.695,300)

# Release 3.0's output stage, which read each byte from the FIFO under the
# joined reset of both domains, must fail with a cut reply.
ring-reply-fault:
	$(call top_rtl_bench_fault,ring-reply,ring_reply_tb,tests/ring_reply/ring_reply_tb.sv,$(RING_REPLY_OUT)/cut_reply,tests/ring_reply/cut_reply.patch,300,CUT reply|RESET rst_n,cut reply)
