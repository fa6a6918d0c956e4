MASKS_BASE_GDS ?= build/aphid_ssp/final.gds
MASKS_NEW_GDS ?= build/aphid_ssp_eco2/final.gds
MASKS_OUT ?= build/aphid_ssp_eco2/masks
MASKS_HOLD ?= TopVia1 TopMetal1 TopVia2 TopMetal2
MASKS_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_FAULT_OUT := $(MASKS_OUT)/faults

# one site of the core rows
MASKS_SITE_UM := 0.48

.PHONY: check-masks check-masks-fault

# $(call compare_masks,NEW,REPORT,HOLD)
compare_masks = $(PYTHON_EXE) scripts/compare_masks.py $(MASKS_BASE_GDS) $(1) --layers $(MASKS_LAYERS) \
    --hold $(3) --report $(2)

masks_inputs = for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done

# release 2.1 against release 2.0: only the back-end metals and vias below
# the held layers may differ
check-masks:
	@$(call masks_inputs,$(MASKS_BASE_GDS) $(MASKS_NEW_GDS) $(MASKS_LAYERS))
	@mkdir -p $(MASKS_OUT)
	$(call compare_masks,$(MASKS_NEW_GDS),$(MASKS_OUT)/masks.rpt,$(MASKS_HOLD))

# A damaged copy must fail, and its verdict must name the layer:
# $(call expect_mask_fault,NAME,LAYER,HOLD)
define expect_mask_fault
	@if $(call compare_masks,$(MASKS_FAULT_OUT)/$(1).gds,$(MASKS_FAULT_OUT)/$(1).rpt,$(3)) > /dev/null; then \
	    echo "check-masks-fault: $(1) passed the check"; exit 1; \
	fi; \
	if grep '^compare_masks: FAIL' $(MASKS_FAULT_OUT)/$(1).rpt | grep -q -F '$(2)'; then \
	    echo "check-masks-fault: $(1) was found on $(2)"; \
	else \
	    tail -n 2 $(MASKS_FAULT_OUT)/$(1).rpt; echo "check-masks-fault: $(1) failed, but not on $(2)"; exit 1; \
	fi
endef

mask_fault = $(PYTHON_EXE) scripts/mask_fault.py $(MASKS_BASE_GDS) $(MASKS_FAULT_OUT)/$(1).gds $(2)

# A shape added on Activ, one inverter moved by a site and a shape added on
# TopMetal1 must each fail. The TopMetal1 copy, which also has a Metal3
# shape, must pass once TopMetal1 is not held.
check-masks-fault:
	@$(call masks_inputs,$(MASKS_BASE_GDS) $(MASKS_LAYERS))
	@mkdir -p $(MASKS_FAULT_OUT)

	$(call mask_fault,activ_added,--add-box 1/0)
	$(call expect_mask_fault,activ_added,Activ.drawing (1/0),$(MASKS_HOLD))

	$(call mask_fault,cell_moved,--move-instance sg13g2_inv_ --step $(MASKS_SITE_UM))
	$(call expect_mask_fault,cell_moved,Activ.drawing (1/0),$(MASKS_HOLD))

	$(call mask_fault,metal_added,--add-box 30/0 126/0)
	$(call expect_mask_fault,metal_added,TopMetal1.drawing (126/0),$(MASKS_HOLD))

	@$(call compare_masks,$(MASKS_FAULT_OUT)/metal_added.gds,$(MASKS_FAULT_OUT)/metal_added_unheld.rpt,TopVia2 TopMetal2) \
	    > /dev/null || { tail -n 2 $(MASKS_FAULT_OUT)/metal_added_unheld.rpt; \
	    echo "check-masks-fault: a change on Metal3 and TopMetal1 alone failed without TopMetal1 held"; exit 1; }
	@echo "check-masks-fault: a change on Metal3 and TopMetal1 alone passed without TopMetal1 held"
