RESET_X_RTL_DIR ?= rtl
RESET_X_TOP_NETLIST ?= build/aphid_ssp/1_synth.v
RESET_X_LANE_NETLIST ?= build/aphid_lane/1_synth.v
RESET_X_OUT ?= build/reset_x
RESET_X_TIMEOUT_S ?= 300

# the lane inside the top netlist: netlist or rtl
RESET_X_TOP_LANE ?= netlist

include tests/harness/harness.mk

# RTL of a level as its design file lists it, taken from RESET_X_RTL_DIR, with the converter's
# model in place of its empty module
reset_x_rtl = $(patsubst rtl/%,$(RESET_X_RTL_DIR)/%,$(filter-out rtl/rx_converter.sv,\
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)))

RESET_X_LANE_FILES_rtl = $(call reset_x_rtl,aphid_lane)
RESET_X_LANE_FILES_netlist = $(RESET_X_LANE_NETLIST)

RESET_X_TOP_BENCH := tests/reset_x/reset_x_top_tb.sv
RESET_X_LANE_BENCH := tests/reset_x/reset_x_lane_tb.sv

# $(call reset_x_run,NAME,BENCH_TOP,FILES)
define reset_x_run
	@mkdir -p $(RESET_X_OUT)
	@$(call harness_require,reset-x,$(1),$(3))
	@timeout $(RESET_X_TIMEOUT_S) $(call simulate_four_state,$(2),$(3)) > $(RESET_X_OUT)/$(1).log 2>&1; \
	status=$$?; \
	$(call harness_verdict,reset-x,$(1),$(RESET_X_OUT)/$(1).log)
endef

# The settling register of the converter interface has no reset; the top's
# bench finds it by the name that each file below gives.
RESET_X_RTL_TOP_FILES = $(HARNESS_MODELS) $(HARNESS_CONVERTER) $(call reset_x_rtl,aphid_ssp) \
    tests/reset_x/settling_rtl.svh $(RESET_X_TOP_BENCH)
RESET_X_RTL_LANE_FILES = $(HARNESS_MODELS) $(call reset_x_rtl,aphid_lane) $(RESET_X_LANE_BENCH)
RESET_X_NETLIST_TOP_FILES = $(HARNESS_MODELS) $(HARNESS_CONVERTER) $(RESET_X_LANE_FILES_$(RESET_X_TOP_LANE)) \
    $(RESET_X_TOP_NETLIST) tests/reset_x/settling_netlist.svh $(RESET_X_TOP_BENCH)
RESET_X_NETLIST_LANE_FILES = $(HARNESS_MODELS) $(RESET_X_LANE_NETLIST) $(RESET_X_LANE_BENCH)

.PHONY: reset-x-rtl reset-x-rtl-top reset-x-rtl-lane reset-x-netlist reset-x-netlist-top reset-x-netlist-lane

reset-x-rtl: reset-x-rtl-top reset-x-rtl-lane
reset-x-netlist: reset-x-netlist-top reset-x-netlist-lane

reset-x-rtl-top:
	$(call reset_x_run,rtl_top,reset_x_top_tb,$(RESET_X_RTL_TOP_FILES))

reset-x-rtl-lane:
	$(call reset_x_run,rtl_lane,reset_x_lane_tb,$(RESET_X_RTL_LANE_FILES))

reset-x-netlist-top:
	$(call reset_x_run,netlist_top,reset_x_top_tb,$(RESET_X_NETLIST_TOP_FILES))

reset-x-netlist-lane:
	$(call reset_x_run,netlist_lane,reset_x_lane_tb,$(RESET_X_NETLIST_LANE_FILES))

# A copy of the top's netlist whose settling flop takes its own inverted
# output as its next state never leaves the unknown state, and must fail on
# the settling register.
RESET_X_SETTLING_FLOP ?= u_conv_if.settling$$_DFF_P_
RESET_X_FAULT_NETLIST = $(RESET_X_OUT)/settling_loop.v

.PHONY: reset-x-fault

reset-x-fault:
	@mkdir -p $(RESET_X_OUT)
	awk -v flop='\\$(RESET_X_SETTLING_FLOP)' 'index($$0, flop " ") && /^ *sg13g2_/ { inside = 1 } \
	    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(reset_x_settling_n)"); changed = 1 } \
	    inside && /;$$/ { inside = 0 } 1; END { exit !changed }' $(RESET_X_TOP_NETLIST) \
	    | awk '/^module aphid_ssp[ (]/ { top = 1 } \
	        top && /;$$/ && !declared { print; print "  wire reset_x_settling_n;"; declared = 1; next } \
	        top && /^endmodule/ { print "  assign reset_x_settling_n = ~\\u_conv_if.settling ;"; top = 0 } 1' \
	    > $(RESET_X_FAULT_NETLIST)
	@grep -q 'assign reset_x_settling_n = ' $(RESET_X_FAULT_NETLIST) || { echo "$@: the loop was not wired"; exit 1; }
	@$(call harness_require,reset-x,settling_loop,$(HARNESS_MODELS) $(HARNESS_CONVERTER) $(RESET_X_LANE_FILES_$(RESET_X_TOP_LANE)))
	@timeout $(RESET_X_TIMEOUT_S) $(call simulate_four_state,reset_x_top_tb,$(HARNESS_MODELS) $(HARNESS_CONVERTER) \
	    $(RESET_X_LANE_FILES_$(RESET_X_TOP_LANE)) $(RESET_X_FAULT_NETLIST) tests/reset_x/settling_netlist.svh $(RESET_X_TOP_BENCH)) \
	    > $(RESET_X_OUT)/settling_loop.log 2>&1; \
	status=$$?; \
	grep -h -m 4 -E 'UNKNOWN settling|SETTLING' $(RESET_X_OUT)/settling_loop.log; \
	if [ $$status -eq 0 ] || grep -q '^reset-x aphid_ssp: PASS$$' $(RESET_X_OUT)/settling_loop.log; then \
	    echo "$@: the settling loop passed"; exit 1; \
	fi; \
	if ! grep -q 'UNKNOWN settling' $(RESET_X_OUT)/settling_loop.log; then \
	    tail -n 20 $(RESET_X_OUT)/settling_loop.log; echo "$@: the run failed, but not on the settling register"; exit 1; \
	fi; \
	echo "$@: the unknown settling register was found"
