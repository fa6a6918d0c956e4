DROPPED_LINES_OUT ?= build/dropped_lines

include tests/harness/harness.mk

.PHONY: dropped-lines dropped-lines-fault

# a dropped line whose last lane passes in the last frame that runs, at both clock periods
dropped-lines:
	$(call top_rtl_bench,dropped-lines,dropped_lines_tb,tests/dropped_lines/dropped_lines_tb.sv,$(DROPPED_LINES_OUT),7.692 8.695,600)

# Release 3.0's motion stage, whose clock gate closed with the count's pulse
# still set, must fail on the count.
dropped-lines-fault:
	$(call top_rtl_bench_fault,dropped-lines,dropped_lines_tb,tests/dropped_lines/dropped_lines_tb.sv,$(DROPPED_LINES_OUT)/late_count,tests/dropped_lines/late_count.patch,600,DROPPED count,late count)
