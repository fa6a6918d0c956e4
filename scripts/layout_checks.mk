TOP_DEF ?= build/aphid_ssp/final.def
TOP_PLACED_DEF ?= build/aphid_ssp/5_place.def
LANE_DEF ?= build/aphid_lane/final.def
ACCEPT_PLACED ?= 0
LAYOUT_CHECK_OUT ?= build/layout_checks
LAYOUT_CHECK_TIMEOUT_S ?= 600

# Damaged copies are made from the placed top, which every flow run
# reaches. The case of a design without wiring takes the placed top
# whatever the base.
LAYOUT_FAULT_BASE ?= $(TOP_PLACED_DEF)
LAYOUT_FAULT_OUT := $(LAYOUT_CHECK_OUT)/faults

# the routed top where it exists, else the top after its clock tree
CLOCK_TOP_DB ?= $(if $(wildcard build/aphid_ssp/final.odb),build/aphid_ssp/final.odb,build/aphid_ssp/7_cts.odb)
CLOCK_TOP_SPEF ?= $(if $(filter %/final.odb,$(CLOCK_TOP_DB)),$(dir $(CLOCK_TOP_DB))final.spef)
CLOCK_LANE_DB ?= build/aphid_lane/final.odb
CLOCK_LANE_SPEF ?= build/aphid_lane/final.spef
CLOCK_TOP_NETLIST ?= build/aphid_ssp/final.v
CLOCK_LANE_NETLIST ?= build/aphid_lane/final.v
CLOCK_CORNERS := slow fast

.PHONY: check-top-layout check-top-placement check-top-layout-fault measure-clocks

# one check of the top, its output in OUT/NAME.log: $(call top_layout_run,OUT,NAME,TOP_DEF,LANE_DEF,ACCEPT_PLACED)
top_layout_run = mkdir -p $(1) && BUILD_DIR=build/aphid_ssp TOP_DEF=$(3) LANE_DEF=$(4) ACCEPT_PLACED=$(5) \
    timeout $(LAYOUT_CHECK_TIMEOUT_S) $(call run_layout_script,scripts/check_top_layout.tcl,$(1)/$(2).log) > /dev/null

define top_layout_check
	@$(call top_layout_run,$(LAYOUT_CHECK_OUT),$(1),$(2),$(LANE_DEF),$(3)); status=$$?; \
	grep -E '^(ok   |FAIL |     |check_top_layout)' $(LAYOUT_CHECK_OUT)/$(1).log; \
	if [ $$status -ne 0 ] && ! grep -q '^check_top_layout: ' $(LAYOUT_CHECK_OUT)/$(1).log; then \
	    tail -n 2 $(LAYOUT_CHECK_OUT)/$(1).log; echo "$@: the check could not run (exit status $$status)"; \
	fi; \
	exit $$status
endef

# utilization, channels, keep-out, wiring over the converter and the analog supply drop
check-top-layout:
	$(call top_layout_check,top_layout,$(TOP_DEF),$(ACCEPT_PLACED))

# the placed top, which has no signal wiring yet
check-top-placement:
	$(call top_layout_check,top_placement,$(TOP_PLACED_DEF),1)

# A damaged copy must fail on its own check, which the undamaged copy does
# not fail: $(call expect_layout_fault,NAME,TOP_DEF,LANE_DEF,ACCEPT_PLACED,CHECK)
define expect_layout_fault
	@if $(call top_layout_run,$(LAYOUT_FAULT_OUT),$(1),$(2),$(3),$(4)); then \
	    echo "check-top-layout-fault: $(1) passed the check"; exit 1; \
	fi; \
	if grep -q '^FAIL $(5) ' $(LAYOUT_FAULT_OUT)/undamaged.log; then \
	    echo "check-top-layout-fault: $(5) fails on the undamaged copy too"; exit 1; \
	fi; \
	if grep '^FAIL $(5) ' $(LAYOUT_FAULT_OUT)/$(1).log; then \
	    echo "check-top-layout-fault: $(1) was found"; \
	else \
	    tail -n 3 $(LAYOUT_FAULT_OUT)/$(1).log; echo "check-top-layout-fault: $(1) failed, but not on $(5)"; exit 1; \
	fi
endef

check-top-layout-fault:
	@for file in $(LAYOUT_FAULT_BASE) $(TOP_PLACED_DEF) $(LANE_DEF); do \
	    test -f $$file || { echo "check-top-layout-fault: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(LAYOUT_FAULT_OUT)
	-@$(call top_layout_run,$(LAYOUT_FAULT_OUT),undamaged,$(LAYOUT_FAULT_BASE),$(LANE_DEF),1)
	@grep -E -q '^check_top_layout: (all passed|[0-9]+ failed)$$' $(LAYOUT_FAULT_OUT)/undamaged.log \
	    || { echo "check-top-layout-fault: the check did not run on the undamaged copy"; exit 1; }

	awk 'NR == FNR { if ($$2 == "u_conv") { x = $$7; y = $$8 } next } \
	    !moved && $$1 == "-" && $$3 ~ /^sg13g2_/ && $$5 == "PLACED" { $$7 = x; $$8 = y - 10000; moved = 1 } 1' \
	    $(LAYOUT_FAULT_BASE) $(LAYOUT_FAULT_BASE) > $(LAYOUT_FAULT_OUT)/cell_in_keepout.def
	$(call expect_layout_fault,cell_in_keepout,$(LAYOUT_FAULT_OUT)/cell_in_keepout.def,$(LANE_DEF),1,keep-out)

	awk '$$1 == "-" && $$2 == "u_lane1" && $$3 == "aphid_lane" { $$7 = $$7 + 20000 } 1' \
	    $(LAYOUT_FAULT_BASE) > $(LAYOUT_FAULT_OUT)/wide_channel.def
	$(call expect_layout_fault,wide_channel,$(LAYOUT_FAULT_OUT)/wide_channel.def,$(LANE_DEF),1,west channel)

	awk 'NR == FNR { if ($$2 == "u_conv") { x = $$7; y = $$8 } next } \
	    /^NETS / { nets = 1; print; next } \
	    nets == 1 && / ;$$/ { sub(/ ;$$/, sprintf(" + ROUTED Metal3 ( %d %d ) ( * %d ) ;", x + 100000, y - 20000, y + 280000)); nets = 2 } 1' \
	    $(LAYOUT_FAULT_BASE) $(LAYOUT_FAULT_BASE) > $(LAYOUT_FAULT_OUT)/wire_over_converter.def
	$(call expect_layout_fault,wire_over_converter,$(LAYOUT_FAULT_OUT)/wire_over_converter.def,$(LANE_DEF),1,over converter)

	awk '/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
	    special && $$1 == "-" && $$2 == "AVDD" { print "    - AVDD ( PIN AVDD ) ( * AVDD ) + USE POWER ;"; skip = 1 } \
	    skip { if (/;$$/) skip = 0; next } 1' \
	    $(LAYOUT_FAULT_BASE) > $(LAYOUT_FAULT_OUT)/avdd_strap_removed.def
	$(call expect_layout_fault,avdd_strap_removed,$(LAYOUT_FAULT_OUT)/avdd_strap_removed.def,$(LANE_DEF),1,AVDD drop)

	$(call expect_layout_fault,placed_without_flag,$(TOP_PLACED_DEF),$(LANE_DEF),0,signal wiring)

	awk '!done && $$1 == "-" && $$3 == "RM_IHPSG13_1P_512x64_c2_bm_bist" { $$3 = "RM_IHPSG13_1P_512x32_c2_bm_bist"; done = 1 } 1' \
	    $(LANE_DEF) > $(LAYOUT_FAULT_OUT)/lane_small_bank.def
	$(call expect_layout_fault,lane_small_bank,$(LAYOUT_FAULT_BASE),$(LAYOUT_FAULT_OUT)/lane_small_bank.def,1,utilization u_lane0)

# Clock arrivals across both levels, one session a level and corner: the
# lane alone, both levels flat for the lanes' registers in the top, and the
# top on the lanes' views, which it compares with the flat figures. It fails
# where a view's latency or the lanes' balance misses.
measure-clocks:
	@for file in $(CLOCK_TOP_DB) $(CLOCK_LANE_DB) $(CLOCK_TOP_SPEF) $(CLOCK_LANE_SPEF) $(CLOCK_TOP_NETLIST) $(CLOCK_LANE_NETLIST); do \
	    test -f $$file || { echo "measure-clocks: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(LAYOUT_CHECK_OUT)
	@for corner in $(CLOCK_CORNERS); do \
	    rm -f $(LAYOUT_CHECK_OUT)/clocks_lane_$$corner.txt $(LAYOUT_CHECK_OUT)/clocks_flat_$$corner.txt $(LAYOUT_CHECK_OUT)/clocks_$$corner.rpt; \
	    CORNER=$$corner LEVEL=lane LANE_DB=$(CLOCK_LANE_DB) LANE_SPEF=$(CLOCK_LANE_SPEF) \
	    LANE_CLOCKS=$(LAYOUT_CHECK_OUT)/clocks_lane_$$corner.txt timeout $(LAYOUT_CHECK_TIMEOUT_S) \
	        $(call run_layout_script,scripts/measure_clocks.tcl,$(LAYOUT_CHECK_OUT)/clocks_lane_$$corner.log) > /dev/null \
	        || { tail -n 2 $(LAYOUT_CHECK_OUT)/clocks_lane_$$corner.log; echo "measure-clocks: the lane at $$corner failed"; exit 1; }; \
	    CORNER=$$corner LEVEL=flat TOP_NETLIST=$(CLOCK_TOP_NETLIST) LANE_NETLIST=$(CLOCK_LANE_NETLIST) \
	    TOP_SPEF=$(CLOCK_TOP_SPEF) LANE_SPEF=$(CLOCK_LANE_SPEF) FLAT_CLOCKS=$(LAYOUT_CHECK_OUT)/clocks_flat_$$corner.txt \
	    timeout $(LAYOUT_CHECK_TIMEOUT_S) \
	        $(call run_layout_script,scripts/measure_clocks.tcl,$(LAYOUT_CHECK_OUT)/clocks_flat_$$corner.log) > /dev/null \
	        || { tail -n 2 $(LAYOUT_CHECK_OUT)/clocks_flat_$$corner.log; echo "measure-clocks: the flat levels at $$corner failed"; exit 1; }; \
	    CORNER=$$corner LEVEL=top TOP_DB=$(CLOCK_TOP_DB) TOP_SPEF=$(CLOCK_TOP_SPEF) \
	    LANE_CLOCKS=$(LAYOUT_CHECK_OUT)/clocks_lane_$$corner.txt FLAT_CLOCKS=$(LAYOUT_CHECK_OUT)/clocks_flat_$$corner.txt \
	    CLOCK_REPORT=$(LAYOUT_CHECK_OUT)/clocks_$$corner.rpt \
	    timeout $(LAYOUT_CHECK_TIMEOUT_S) \
	        $(call run_layout_script,scripts/measure_clocks.tcl,$(LAYOUT_CHECK_OUT)/clocks_top_$$corner.log) > /dev/null; \
	    status=$$?; \
	    cat $(LAYOUT_CHECK_OUT)/clocks_$$corner.rpt 2>/dev/null; echo; \
	    [ $$status -eq 0 ] || { grep -E '^measure_clocks: MISS' $(LAYOUT_CHECK_OUT)/clocks_top_$$corner.log || \
	        tail -n 2 $(LAYOUT_CHECK_OUT)/clocks_top_$$corner.log; echo "measure-clocks: the top at $$corner failed"; exit 1; }; \
	done
