LANE_ANTENNA_ABSTRACT ?= build/aphid_lane/aphid_lane.lef
LANE_ANTENNA_DEF ?= build/aphid_lane/final.def
LANE_ANTENNA_OUT ?= build/lane_antenna

.PHONY: check-lane-antenna check-lane-antenna-fault check-lane-abstract-readback check-lane-antenna-placed

check-lane-antenna:
	$(call check_lane_antenna,$(LANE_ANTENNA_ABSTRACT),$(LANE_ANTENNA_DEF)) \
	    --show 'cfge_in_data[1]' --show clk --show 'smp_out_data[0]'

# The routed lane's abstract as the router reads it back: every input
# reaches a gate and every output a driver, so each has its area.
check-lane-abstract-readback:
	@mkdir -p $(LANE_ANTENNA_OUT)
	@TECH_LEF=$(TECH_LEF) ABSTRACT=$(LANE_ANTENNA_ABSTRACT) \
	    $(call run_layout_script,tests/lane_antenna/read_abstract.tcl,$(LANE_ANTENNA_OUT)/readback.log) > /dev/null; \
	status=$$?; grep '^read_abstract' $(LANE_ANTENNA_OUT)/readback.log; exit $$status

# Each damaged abstract must fail the check on the damaged pin: one without
# any antenna figures, as an abstract writer without antenna support gives,
# one input with half its gate area, and one output without its diffusion.
define expect_antenna_fault
	@if $(call check_lane_antenna,$(LANE_ANTENNA_OUT)/$(1).lef,$(LANE_ANTENNA_DEF)) > $(LANE_ANTENNA_OUT)/$(1).log; then \
	    echo "check-lane-antenna-fault: $(1) passed the check"; exit 1; \
	fi
	@grep -m 3 '^FAIL $(2)' $(LANE_ANTENNA_OUT)/$(1).log \
	    || { tail -n 3 $(LANE_ANTENNA_OUT)/$(1).log; echo "check-lane-antenna-fault: $(1) failed, but not on $(2)"; exit 1; }
endef

check-lane-antenna-fault:
	@mkdir -p $(LANE_ANTENNA_OUT)
	$(call check_lane_antenna,$(LANE_ANTENNA_ABSTRACT),$(LANE_ANTENNA_DEF)) > $(LANE_ANTENNA_OUT)/undamaged.log \
	    || { cat $(LANE_ANTENNA_OUT)/undamaged.log; echo "check-lane-antenna-fault: the undamaged abstract fails"; exit 1; }

	grep -v '^ *ANTENNA' $(LANE_ANTENNA_ABSTRACT) > $(LANE_ANTENNA_OUT)/no_figures.lef
	$(call expect_antenna_fault,no_figures,cfge_in_data\[0\]: no antenna figures)

	awk '/^  PIN cfge_in_data\[1\]$$/ { pin = 1 } /^  END / { pin = 0 } \
	    pin && $$1 == "ANTENNAGATEAREA" { $$2 = sprintf("%.6f", $$2 / 2) } 1' \
	    $(LANE_ANTENNA_ABSTRACT) > $(LANE_ANTENNA_OUT)/half_gate.lef
	$(call expect_antenna_fault,half_gate,cfge_in_data\[1\]: ANTENNAGATEAREA)

	awk '/^  PIN rese_out_data\[0\]$$/ { pin = 1 } /^  END / { pin = 0 } \
	    !(pin && $$1 == "ANTENNADIFFAREA")' \
	    $(LANE_ANTENNA_ABSTRACT) > $(LANE_ANTENNA_OUT)/no_diffusion.lef
	$(call expect_antenna_fault,no_diffusion,rese_out_data\[0\]: drivers or diodes)
	@echo "check-lane-antenna-fault: every damaged abstract was found"

# The placed lane has no wire, and its abstract gets only the figures that
# flow/lane/lef_antenna.tcl adds, so that is the case that proves them.
check-lane-antenna-placed: $(LANE)/5_place.def
	@mkdir -p $(LANE_ANTENNA_OUT)/placed
	cp $(LANE)/5_place.odb $(LANE_ANTENNA_OUT)/placed/
	BUILD_DIR=$(LANE_ANTENNA_OUT)/placed CORNER=slow VIEW_STAGE=5_place \
	    $(call place_and_route,flow/lane/abstract.tcl,$(LANE_ANTENNA_OUT)/placed/views_slow.log)
	@grep '^abstract:' $(LANE_ANTENNA_OUT)/placed/views_slow.log
	$(call check_lane_antenna,$(LANE_ANTENNA_OUT)/placed/aphid_lane.lef,$<)
