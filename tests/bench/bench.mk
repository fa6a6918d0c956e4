# Runs of the locked benches in the project's simulator, at a given clock
# period: every case of a level's design file, on the RTL or on netlists.
#
# The sign-off's simulator runs an intra-assignment delay on a non-blocking
# assignment as a blocking delay, so the top bench's ping offer sets
# ping_data 7.8 ns after the clk edge (two delays of 3.9 ns), after the next
# edge at 7.692 ns; these runs of the same bench in the project's simulator,
# which takes both delays from the edge, stand in for the sign-off's bench
# runs of the top (README, open items). The same rules run both benches at
# 8.695 ns, the 115 MHz operation of the specification.

BENCH_OUT ?= $(BUILD)/bench
BENCH_TIMEOUT_S ?= 900
BENCH_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("designs/aphid_ssp.json"))["clocks"][0]["period_ns"])')
BENCH_115_PERIOD_NS := 8.695

# plusargs of every run of a level's bench, one run a line, spaces as commas
bench_runs = $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json)
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)

# RTL of a level without the converter's empty module, whose model the bench brings
BENCH_RTL_aphid_lane = $(call design_files,aphid_lane)
BENCH_RTL_aphid_ssp = $(filter-out rtl/rx_converter.sv,$(call design_files,aphid_ssp))
# models after the bench's packages, which the converter's model imports
BENCH_MODELS_aphid_lane =
BENCH_MODELS_aphid_ssp = tb/rx_converter_model.sv

# netlists of a level: the lane's, and the top's with the lane's inside
BENCH_NETLIST_aphid_lane = $(LANE)/final.v
BENCH_NETLIST_aphid_ssp = $(LANE)/final.v $(TOP)/final.v

# Every run of one level's bench on one set of design files at one period,
# each in its own log; the target fails when any run fails or does not end
# in BENCH PASS: $(call bench_all,LEVEL,NAME,DESIGN_FILES,PERIOD)
define bench_all
	@mkdir -p $(BENCH_OUT)/$(1)_$(2)
	@$(call harness_require,bench,$(1)_$(2),$(HARNESS_MODELS) $(BENCH_MODELS_$(1)) $(call bench_files,$(1)) $(3))
	@failed=0; runs=0; \
	for run in $(call bench_runs,$(1)); do \
	    runs=$$((runs + 1)); \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	    log=$(BENCH_OUT)/$(1)_$(2)/$$name.log; \
	    timeout $(BENCH_TIMEOUT_S) $(call simulate_rtl,$(1)_tb,$(HARNESS_MODELS) $(filter %_pkg.sv,$(call bench_files,$(1))) \
	        $(BENCH_MODELS_$(1)) $(3) $(filter-out %_pkg.sv,$(call bench_files,$(1))),$$(echo $$run | tr ',' ' ') +period_ns=$(4)) \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q '^BENCH FAIL$$' $$log; then \
	        echo "bench $(1) $(2) $$run: FAIL (exit $$status), log in $$log"; grep -h -m 3 MISMATCH $$log; failed=$$((failed + 1)); \
	    else \
	        echo "bench $(1) $(2) $$run: $$(grep -h -m 1 -E '^[a-z_0-9]+: [0-9]+ checks' $$log)"; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench $(1) $(2): $$failed of $$runs runs failed at $(4) ns"; exit 1; fi; \
	echo "bench $(1) $(2): all $$runs runs passed at $(4) ns"
endef

.PHONY: bench-top-rtl bench-top-netlist bench-115 bench-115-rtl bench-115-netlist bench-fault

# the top bench at the design's period, on the RTL and on the final netlists
bench-top-rtl: bench-cases
	$(call bench_all,aphid_ssp,rtl,$(BENCH_RTL_aphid_ssp),$(BENCH_PERIOD_NS))

bench-top-netlist: bench-cases $(TOP)/final.v $(LANE)/final.v
	$(call bench_all,aphid_ssp,netlist,$(BENCH_NETLIST_aphid_ssp),$(BENCH_PERIOD_NS))

# 115 MHz: every case of both benches at 8.695 ns, on the RTL and the final netlists
bench-115: bench-115-rtl bench-115-netlist

bench-115-rtl: bench-cases
	$(call bench_all,aphid_lane,rtl_115,$(BENCH_RTL_aphid_lane),$(BENCH_115_PERIOD_NS))
	$(call bench_all,aphid_ssp,rtl_115,$(BENCH_RTL_aphid_ssp),$(BENCH_115_PERIOD_NS))

bench-115-netlist: bench-cases $(TOP)/final.v $(LANE)/final.v
	$(call bench_all,aphid_lane,netlist_115,$(BENCH_NETLIST_aphid_lane),$(BENCH_115_PERIOD_NS))
	$(call bench_all,aphid_ssp,netlist_115,$(BENCH_NETLIST_aphid_ssp),$(BENCH_115_PERIOD_NS))

# The same rules on the RTL with release 2.0's converter interface, which
# takes the settling pair, must fail: every later pair moves by one.
BENCH_FAULT_RTL := $(BENCH_OUT)/fault_rtl
BENCH_FAULT_RELEASE := 9862629

$(BENCH_FAULT_RTL)/conv_if.sv:
	@git cat-file -e $(BENCH_FAULT_RELEASE)^{commit} 2>/dev/null || { \
	    echo "bench-fault: commit $(BENCH_FAULT_RELEASE) is not in this clone's history"; exit 1; }
	mkdir -p $(@D)
	git show $(BENCH_FAULT_RELEASE):rtl/conv_if.sv > $@

bench-fault: bench-cases $(BENCH_FAULT_RTL)/conv_if.sv
	@if $(MAKE) --no-print-directory bench-fault-run > $(BENCH_OUT)/fault.log 2>&1; then \
	    cat $(BENCH_OUT)/fault.log; echo "bench-fault: release 2.0's converter interface passed"; exit 1; \
	fi
	@grep -h '^bench aphid_ssp fault' $(BENCH_OUT)/fault.log
	@grep -q 'bench aphid_ssp fault: [1-9][0-9]* of [0-9]* runs failed' $(BENCH_OUT)/fault.log || \
	    { echo "bench-fault: the runs did not end in the failure count"; exit 1; }
	@echo "bench-fault: release 2.0's converter interface failed, as it must"

.PHONY: bench-fault-run
bench-fault-run:
	$(call bench_all,aphid_ssp,fault,$(filter-out rtl/conv_if.sv,$(BENCH_RTL_aphid_ssp)) $(BENCH_FAULT_RTL)/conv_if.sv,$(BENCH_PERIOD_NS))
