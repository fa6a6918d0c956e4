# routed netlists and extracted parasitics of both levels
FLAT_TOP_NETLIST ?= build/aphid_ssp/final.v
FLAT_TOP_SPEF ?= build/aphid_ssp/final.spef
FLAT_LANE_NETLIST ?= build/aphid_lane/final.v
FLAT_LANE_SPEF ?= build/aphid_lane/final.spef
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)
FLAT_BUDGETS ?= signoff/aphid_lane.toml
FLAT_OUT ?= build/flat_timing
FLAT_CORNERS := slow typ fast
# empty: the period of the constraints
FLAT_PERIOD_NS ?=
# every worst hold at the fast corner is at least this, flat as at both levels
FLAT_HOLD_BAR_NS ?= 0.100
FLAT_TIMEOUT_S ?= 600

.PHONY: flat-timing flat-timing-fault flat-timing-budget-fault flat-timing-hold-fault flat-timing-115

# The 115 MHz operation: both levels flat at 8.695 ns, slow and fast, with
# the same budget set.
flat-timing-115:
	$(MAKE) --no-print-directory flat-timing FLAT_PERIOD_NS=8.695 FLAT_CORNERS="slow fast" FLAT_OUT=$(BUILD)/flat_timing_115

# one session a corner: $(call flat_timing_run,CORNER,OUT,LANE_SPEFS)
flat_timing_run = (mkdir -p $(2) && export FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEFS="$(3)" FLAT_BUDGETS=$(FLAT_BUDGETS) \
    FLAT_PERIOD_NS=$(FLAT_PERIOD_NS) FLAT_HOLD_BAR_NS=$(FLAT_HOLD_BAR_NS) BUILD_DIR=build/aphid_ssp && \
    $(call time_flat,scripts/flat_timing.tcl,$(2)/$(1).log,$(FLAT_TIMEOUT_S)))

define flat_inputs_present
	@for file in $(FLAT_INPUTS); do \
	    test -f $$file || { echo "flat timing: $$file is missing, so both levels must be routed first"; exit 1; }; \
	done
endef

# Every corner is timed even when an earlier one fails, and the target
# fails when any does. The budget table then takes the worst corner for
# every lane instance.
flat-timing:
	$(flat_inputs_present)
	@failed=""; \
	for corner in $(FLAT_CORNERS); do \
	    rm -f $(FLAT_OUT)/$$corner.rpt $(FLAT_OUT)/$${corner}_budgets.txt; \
	    $(call flat_timing_run,$$corner,$(FLAT_OUT),$(FLAT_LANE_SPEF)) || failed="$$failed $$corner"; \
	    cat $(FLAT_OUT)/$$corner.rpt 2>/dev/null || tail -n 1 $(FLAT_OUT)/$$corner.log; \
	done; \
	tclsh scripts/flat_budget_table.tcl $(FLAT_OUT) $(FLAT_CORNERS) || failed="$$failed budgets"; \
	if [ -n "$$failed" ]; then echo "flat-timing: fails at$$failed"; exit 1; fi

# A fault run's report must name what was planted: its last line is shown,
# and $(call flat_fault_found,REPORT,PATTERN,FOUND,PLANTED) passes only when
# the report's failure line matches PATTERN.
define flat_fault_found
	@tail -n 1 $(1)
	@if grep -q '$(2)' $(1); then \
	    echo "$@: $(3) was found"; \
	else \
	    echo "$@: the run failed, but not on $(4)"; exit 1; \
	fi
endef

# The run must fail when u_lane2 alone is given the lane's parasitics at
# three times their capacitance, and name that lane among the failures.
FLAT_FAULT_OUT := $(FLAT_OUT)/fault
flat-timing-fault:
	$(flat_inputs_present)
	@mkdir -p $(FLAT_FAULT_OUT)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 3 PF/' $(FLAT_LANE_SPEF) > $(FLAT_FAULT_OUT)/lane_tripled.spef
	@grep -q '^\*C_UNIT 3 PF$$' $(FLAT_FAULT_OUT)/lane_tripled.spef || { echo "flat-timing-fault: the lane's SPEF was not scaled"; exit 1; }
	@rm -f $(FLAT_FAULT_OUT)/slow.rpt
	@if $(call flat_timing_run,slow,$(FLAT_FAULT_OUT),$(FLAT_LANE_SPEF) $(FLAT_LANE_SPEF) $(FLAT_FAULT_OUT)/lane_tripled.spef $(FLAT_LANE_SPEF)); then \
	    echo "flat-timing-fault: the tripled parasitics of u_lane2 passed"; exit 1; \
	fi
	$(call flat_fault_found,$(FLAT_FAULT_OUT)/slow.rpt,^slow fails:.*u_lane2_inside setup,the tripling of u_lane2's parasitics,u_lane2)

# The run must fail when the lane's input budget is tightened to 4.0 ns,
# and name u_lane3's sample bus, whose outside part is the longest.
FLAT_BUDGET_FAULT_OUT := $(FLAT_OUT)/budget_fault
flat-timing-budget-fault:
	$(flat_inputs_present)
	@mkdir -p $(FLAT_BUDGET_FAULT_OUT)
	sed 's/^input_ns = \[0.0, 5.0\]$$/input_ns = [0.0, 4.0]/' $(FLAT_BUDGETS) > $(FLAT_BUDGET_FAULT_OUT)/tight_budgets.toml
	@grep -q '^input_ns = \[0.0, 4.0\]$$' $(FLAT_BUDGET_FAULT_OUT)/tight_budgets.toml || { echo "flat-timing-budget-fault: the budget was not tightened"; exit 1; }
	@rm -f $(FLAT_BUDGET_FAULT_OUT)/slow.rpt
	@if $(MAKE) --no-print-directory flat-timing FLAT_CORNERS=slow FLAT_OUT=$(FLAT_BUDGET_FAULT_OUT) \
	        FLAT_BUDGETS=$(FLAT_BUDGET_FAULT_OUT)/tight_budgets.toml > $(FLAT_BUDGET_FAULT_OUT)/make.log 2>&1; then \
	    echo "flat-timing-budget-fault: the tightened budget passed"; exit 1; \
	fi
	$(call flat_fault_found,$(FLAT_BUDGET_FAULT_OUT)/slow.rpt,^slow fails:.*u_lane3 samples_in setup budget exceeded,the tightened budget,u_lane3's sample bus)

# The fast corner must fail when the hold bar is raised to 1.0 ns, above
# every hold of the layout, and say that hold is under the bar.
FLAT_HOLD_FAULT_OUT := $(FLAT_OUT)/hold_fault
flat-timing-hold-fault:
	$(flat_inputs_present)
	@mkdir -p $(FLAT_HOLD_FAULT_OUT)
	@rm -f $(FLAT_HOLD_FAULT_OUT)/fast.rpt
	@if $(MAKE) --no-print-directory flat-timing FLAT_CORNERS=fast FLAT_OUT=$(FLAT_HOLD_FAULT_OUT) FLAT_HOLD_BAR_NS=1.0 \
	        > $(FLAT_HOLD_FAULT_OUT)/make.log 2>&1; then \
	    echo "flat-timing-hold-fault: the raised hold bar passed"; exit 1; \
	fi
	$(call flat_fault_found,$(FLAT_HOLD_FAULT_OUT)/fast.rpt,^fast fails:.*hold WNS [0-9.]* ns under the bar of 1.0 ns at fast,the hold under the raised bar,the hold bar)

# excerpts of the last flat timing reports for runs/reports
.PHONY: flat-timing-excerpts
flat-timing-excerpts:
	@test -f $(FLAT_OUT)/budgets.rpt || { echo "flat-timing-excerpts: run make flat-timing first"; exit 1; }
	python3 scripts/report_excerpts.py --reports $(FLAT_OUT) --out runs/reports
