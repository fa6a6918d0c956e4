SPARE_OUT ?= build/spares
SPARE_FAULT_OUT := $(SPARE_OUT)/faults
SPARE_TIMEOUT_S ?= 600
SPARE_LANE_DB ?= build/aphid_lane/final.odb
SPARE_TOP_DB ?= build/aphid_ssp/final.odb
.PHONY: check-spares check-spares-lane check-spares-top check-spares-fault

# one check, its log in OUT/NAME.log: $(call spare_run,OUT,NAME,LEVEL,DB,CHAINS,TABLE)
spare_run = mkdir -p $(1) && LEVEL=$(3) SPARE_DB=$(4) SCAN_CHAINS=$(5) SPARE_TABLE=$(6) LANE_VIEWS=$(LANE) \
    timeout $(SPARE_TIMEOUT_S) $(call run_layout_script,scripts/check_spares.tcl,$(1)/$(2).log) > /dev/null

define spare_check
	@$(call spare_run,$(SPARE_OUT),$(1),$(2),$(3),$(dir $(3))scan_chains.txt,$(dir $(3))spares.rst); status=$$?; \
	grep -E '^(ok   |FAIL |check_spares)' $(SPARE_OUT)/$(1).log; \
	if [ $$status -ne 0 ] && ! grep -q '^check_spares: ' $(SPARE_OUT)/$(1).log; then \
	    tail -n 2 $(SPARE_OUT)/$(1).log; echo "$@: the check could not run (exit status $$status)"; \
	fi; \
	exit $$status
endef

# placement, tie-offs, scan and clock isolation and reach of the spare
# groups in both routed levels, with the table of groups in each level's
# build folder
check-spares: check-spares-lane check-spares-top

check-spares-lane:
	$(call spare_check,lane,lane,$(SPARE_LANE_DB))

check-spares-top:
	$(call spare_check,top,top,$(SPARE_TOP_DB))

# A damaged copy must fail on its own item, which the undamaged level
# does not fail: $(call expect_spare_fault,NAME,LEVEL,DB,CHAINS,ITEM)
define expect_spare_fault
	@if $(call spare_run,$(SPARE_FAULT_OUT),$(1),$(2),$(3),$(4),$(SPARE_FAULT_OUT)/$(1).rst); then \
	    echo "check-spares-fault: $(1) passed the check"; exit 1; \
	fi; \
	if grep -q '^FAIL $(5) ' $(SPARE_FAULT_OUT)/undamaged_$(2).log; then \
	    echo "check-spares-fault: $(5) fails on the undamaged $(2) too"; exit 1; \
	fi; \
	if grep '^FAIL $(5) ' $(SPARE_FAULT_OUT)/$(1).log; then \
	    echo "check-spares-fault: $(1) was found"; \
	else \
	    tail -n 3 $(SPARE_FAULT_OUT)/$(1).log; echo "check-spares-fault: $(1) failed, but not on $(5)"; exit 1; \
	fi
endef

# a damaged copy of a level's database: $(call damage,NAME,LEVEL,DB)
damage = LEVEL=$(2) SPARE_DB=$(3) FAULT=$(1) FAULT_DB=$(SPARE_FAULT_OUT)/$(1).odb timeout $(SPARE_TIMEOUT_S) \
    $(call run_layout_script,scripts/spare_faults.tcl,$(SPARE_FAULT_OUT)/$(1)_damage.log) > /dev/null \
    || { tail -n 2 $(SPARE_FAULT_OUT)/$(1)_damage.log; echo "check-spares-fault: $(1) could not be made"; exit 1; }

LANE_CHAINS := $(dir $(SPARE_LANE_DB))scan_chains.txt
TOP_CHAINS := $(dir $(SPARE_TOP_DB))scan_chains.txt

check-spares-fault:
	@for file in $(SPARE_LANE_DB) $(SPARE_TOP_DB) $(LANE_CHAINS) $(TOP_CHAINS); do \
	    test -f $$file || { echo "check-spares-fault: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(SPARE_FAULT_OUT)
	-@$(call spare_run,$(SPARE_FAULT_OUT),undamaged_lane,lane,$(SPARE_LANE_DB),$(LANE_CHAINS),$(SPARE_FAULT_OUT)/undamaged_lane.rst)
	-@$(call spare_run,$(SPARE_FAULT_OUT),undamaged_top,top,$(SPARE_TOP_DB),$(TOP_CHAINS),$(SPARE_FAULT_OUT)/undamaged_top.rst)
	@for level in lane top; do \
	    grep -E -q '^check_spares: (all passed|[0-9]+ failed)$$' $(SPARE_FAULT_OUT)/undamaged_$$level.log \
	        || { echo "check-spares-fault: the check did not run on the undamaged $$level"; exit 1; }; \
	done

	@$(call damage,member_removed,lane,$(SPARE_LANE_DB))
	$(call expect_spare_fault,member_removed,lane,$(SPARE_FAULT_OUT)/member_removed.odb,$(LANE_CHAINS),mix)

	@$(call damage,groups_removed,lane,$(SPARE_LANE_DB))
	$(call expect_spare_fault,groups_removed,lane,$(SPARE_FAULT_OUT)/groups_removed.odb,$(LANE_CHAINS),reach)

	@$(call damage,floating_input,lane,$(SPARE_LANE_DB))
	$(call expect_spare_fault,floating_input,lane,$(SPARE_FAULT_OUT)/floating_input.odb,$(LANE_CHAINS),ties)

	@$(call damage,logic_input,lane,$(SPARE_LANE_DB))
	$(call expect_spare_fault,logic_input,lane,$(SPARE_FAULT_OUT)/logic_input.odb,$(LANE_CHAINS),ties)

	@$(call damage,loaded_output,lane,$(SPARE_LANE_DB))
	$(call expect_spare_fault,loaded_output,lane,$(SPARE_FAULT_OUT)/loaded_output.odb,$(LANE_CHAINS),outputs)

	@$(call damage,dont_touch_cleared,lane,$(SPARE_LANE_DB))
	$(call expect_spare_fault,dont_touch_cleared,lane,$(SPARE_FAULT_OUT)/dont_touch_cleared.odb,$(LANE_CHAINS),dont_touch)

	{ cat $(LANE_CHAINS); echo "0 99999 spare_g0_flop"; } > $(SPARE_FAULT_OUT)/flop_on_chain.txt
	$(call expect_spare_fault,flop_on_chain,lane,$(SPARE_LANE_DB),$(SPARE_FAULT_OUT)/flop_on_chain.txt,scan)

	$(call expect_spare_fault,chains_missing,lane,$(SPARE_LANE_DB),$(SPARE_FAULT_OUT)/no_such_chains.txt,scan)

	@$(call damage,converter_group_removed,top,$(SPARE_TOP_DB))
	$(call expect_spare_fault,converter_group_removed,top,$(SPARE_FAULT_OUT)/converter_group_removed.odb,$(TOP_CHAINS),converter)
