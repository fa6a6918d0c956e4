# Runs of the patched top bench that must fail. Include after eco2.mk and the
# own checks, whose simulator call and kit models these use.

ECO2_BENCH_OUT ?= $(ECO2)/bench_checks
ECO2_BENCH_TIMEOUT_S ?= 900

# bench files around an RTL list, with the converter's model in place of its empty module
ECO2_BENCH_FILES = $(HARNESS_MODELS) $(ECO2_SRC)/tb/aphid_bench_pkg.sv \
    $(ECO2_SRC)/tb/rx_converter_feed_pkg.sv $(ECO2_SRC)/tb/rx_converter_model.sv \
    $(filter-out %/rx_converter.sv,$(1)) $(ECO2_SRC)/tb/aphid_ssp_tb.sv

# One run that must end in BENCH FAIL, with its first mismatch on a range word and
# after the bench's note that opens the case: $(call eco2_bench_fails,NAME,TEST,RTL,NOTE)
eco2_bench_fails = mkdir -p $(ECO2_BENCH_OUT); \
    $(call harness_require,eco2-bench,$(1),$(call ECO2_BENCH_FILES,$(3))); \
    log=$(ECO2_BENCH_OUT)/$(1).$(2).log; \
    timeout $(ECO2_BENCH_TIMEOUT_S) $(call simulate_rtl,aphid_ssp_tb,$(call ECO2_BENCH_FILES,$(3)),+test=$(2) +period_ns=8.695) \
        > $$log 2>&1; \
    status=$$?; \
    grep -h -m 1 '$(4)' $$log; \
    grep -h -m 6 'MISMATCH' $$log; \
    grep -h '^$(2): ' $$log; \
    if [ $$status -gt 1 ] || ! grep -q '^BENCH FAIL$$' $$log || grep -q '^BENCH PASS$$' $$log; then \
        tail -n 30 $$log; \
        echo "eco2-bench $(1) $(2): the run did not fail (exit $$status), log in $$log"; exit 1; \
    fi; \
    if ! awk -v note='$(4)' '!first && index($$0, note) { opened = NR } \
            /MISMATCH/ && !first { first = NR; range = /MISMATCH range word/ } \
            END { exit !(opened && first > opened && range) }' $$log; then \
        echo "eco2-bench $(1) $(2): the run failed, but not first on a range word after \"$(4)\""; exit 1; \
    fi; \
    echo "eco2-bench $(1) $(2): fails on a range word after \"$(4)\", as it must"

.PHONY: eco2-bench-on-base eco2-bench-discard-two

# Release 2.0's RTL takes the settling pair, so every later pair moves by one.
eco2-bench-on-base: eco2-sources
	@$(call eco2_bench_fails,on_base,stall,$(call design_files,aphid_ssp),enable long after the start delay)
	@$(call eco2_bench_fails,on_base,targets,$(call design_files,aphid_ssp),disable and enable in mid-traffic)

# The patched RTL with a fault that drops the pair after the settling pair as well.
# Early enables hide it, since both pairs fall inside the start delay.
ECO2_DISCARD_TWO := $(ECO2)/discard_two
ECO2_DISCARD_TWO_RTL = $(patsubst $(ECO2_SRC)/%,$(ECO2_DISCARD_TWO)/%,$(ECO2_RTL))

$(ECO2_DISCARD_TWO)/applied: $(ECO2_SRC)/applied eco/eco2/faults/discard_two.patch
	rm -rf $(ECO2_DISCARD_TWO)
	mkdir -p $(ECO2_DISCARD_TWO)
	cp -r $(ECO2_SRC)/rtl $(ECO2_DISCARD_TWO)/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_DISCARD_TWO) < eco/eco2/faults/discard_two.patch
	touch $@

eco2-bench-discard-two: $(ECO2_DISCARD_TWO)/applied
	@$(call eco2_bench_fails,discard_two,targets,$(ECO2_DISCARD_TWO_RTL),disable and enable in mid-traffic)
