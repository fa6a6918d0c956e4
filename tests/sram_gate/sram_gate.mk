SRAM_GATE_OUT ?= build/sram_gate
SRAM_GATE_TIMEOUT_S ?= 120

include tests/harness/harness.mk

SRAM_GATE_RTL := clock_gate.sv sram_dp_256x32.sv sram_sp_512x32.sv sram_sp_512x64.sv
SRAM_GATE_BENCH := tests/sram_gate/sram_gate_monitor.sv tests/sram_gate/sram_gate_drivers.sv \
    tests/sram_gate/sram_gate_tb.sv

# survivors of the top's mutant check at release 2.0, one patch each
SRAM_GATE_MUTANTS := 17 18 107

# $(call sram_gate_files,RTL_DIR)
sram_gate_files = $(HARNESS_MODELS) $(addprefix $(1)/,$(SRAM_GATE_RTL)) $(SRAM_GATE_BENCH)

.PHONY: check-sram-gate check-sram-gate-mutants

check-sram-gate:
	@mkdir -p $(SRAM_GATE_OUT)
	@$(call harness_require,sram-gate,rtl,$(call sram_gate_files,rtl))
	@timeout $(SRAM_GATE_TIMEOUT_S) $(call simulate_small,sram_gate_tb,$(call sram_gate_files,rtl),+run=rtl) \
	    > $(SRAM_GATE_OUT)/rtl.log 2>&1; \
	status=$$?; \
	$(call harness_verdict,sram-gate,rtl,$(SRAM_GATE_OUT)/rtl.log)

# A mutant is killed only when the run fails on the gate assertion of the wrapper that its patch
# changes. A run that fails in any other way, or passes, leaves it alive, and every mutant runs
# before the verdict.
check-sram-gate-mutants:
	@$(call harness_require,sram-gate,mutants,$(call sram_gate_files,rtl) \
	    $(foreach mutant,$(SRAM_GATE_MUTANTS),tests/sram_gate/mutants/$(mutant).patch))
	@alive=0; \
	for mutant in $(SRAM_GATE_MUTANTS); do \
	    copy=$(SRAM_GATE_OUT)/mutant_$$mutant; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	    if ! patch -s -p1 --no-backup-if-mismatch -d $$copy < tests/sram_gate/mutants/$$mutant.patch; then \
	        echo "sram-gate mutant $$mutant: patch does not apply"; alive=1; continue; \
	    fi; \
	    timeout $(SRAM_GATE_TIMEOUT_S) $(call simulate_small,sram_gate_tb,$(call sram_gate_files,$$copy/rtl),+run=mutant_$$mutant) \
	        > $$copy/run.log 2>&1; \
	    status=$$?; \
	    wrapper=$$(sed -n 's|^+++ b/rtl/sram_\(.*\)\.sv$$|\1|p' tests/sram_gate/mutants/$$mutant.patch); \
	    failure=$$(grep -m 1 -o "sram-gate $$wrapper: [0-9]* pulses of the gated clock .*" $$copy/run.log); \
	    if [ $$status -ne 0 ] && [ -n "$$wrapper" ] && [ -n "$$failure" ]; then \
	        echo "sram-gate mutant $$mutant: killed (exit $$status)"; \
	        echo "    $$failure"; \
	        grep -m 1 "^sram-gate $$wrapper: " $$copy/run.log | sed 's/^/    /'; \
	    else \
	        tail -n 20 $$copy/run.log; \
	        echo "sram-gate mutant $$mutant: survived (exit $$status), log in $$copy/run.log"; alive=1; \
	    fi; \
	done; \
	test $$alive -eq 0
