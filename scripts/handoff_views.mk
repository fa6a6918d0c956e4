include tools/handoff_views.mk

# hand-off views of the routed top, and parasitics of both levels, by corner
VIEW_CORNERS := slow typ fast
VIEW_SUFFIXES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The kit's reference extraction rules are nominal only. Slow and fast scale
# their capacitance by the spread of the kit's other rule sets, as sign-off
# does.
SPEF_SCALE_slow_1p08V_125C := 1.12
SPEF_SCALE_fast_1p32V_m40C := 0.88

TOP_ABSTRACT := $(TOP)/aphid_ssp.lef
TOP_MODELS := $(foreach suffix,$(VIEW_SUFFIXES),$(TOP)/aphid_ssp_$(suffix).lib)
TOP_SPEFS := $(foreach suffix,$(VIEW_SUFFIXES),$(TOP)/aphid_ssp_$(suffix).spef)
LANE_SPEFS := $(foreach suffix,$(VIEW_SUFFIXES),$(LANE)/aphid_lane_$(suffix).spef)
HANDOFF_VIEWS := $(TOP_ABSTRACT) $(TOP_MODELS) $(TOP_SPEFS) $(LANE_SPEFS)

.PHONY: handoff-views check-handoff-views check-handoff-views-fault

handoff-views: $(HANDOFF_VIEWS)

# parasitics: one nominal extraction a level, written as the typical corner
# $(call level_parasitics,DIR,NAME,LEFS)
define level_parasitics
$(1)/$(2)_parasitics.md5: $(1)/final.def FORCE
	$$(call stamp,$(1)/final.def scripts/extract_parasitics.tcl flow/common.tcl $(3),)

$(1)/$(2)_typ_1p20V_25C.spef: $(1)/$(2)_parasitics.md5
	EXTRACT_DB=$(1)/final.odb EXTRACT_SPEF=$$@ EXTRACT_LEFS="$(3)" \
	    $$(call view_session,scripts/extract_parasitics.tcl,$(1)/$(2)_parasitics.log)

$(1)/$(2)_%.spef: $(1)/$(2)_typ_1p20V_25C.spef scripts/handoff_views.py
	python3 scripts/handoff_views.py spef $$< $$@ --scale $$(SPEF_SCALE_$$*)
endef

$(eval $(call level_parasitics,$(TOP),aphid_ssp,$(TOP_LEFS)))
$(eval $(call level_parasitics,$(LANE),aphid_lane,$(LANE_LEFS)))

# views of a routed top in DIR, and their rules: $(call top_views,DIR),
# $(call top_view_rules,DIR)
top_views = $(1)/aphid_ssp.lef $(foreach suffix,$(VIEW_SUFFIXES),$(1)/aphid_ssp_$(suffix).lib $(1)/aphid_ssp_$(suffix).spef)

# The model is written from the functional constraints without the driving
# cell, which the writer would count into every arc, and with scan enable and
# the scan ports left free, so that it also holds their arcs.
#
# The writer closes every layer over the whole block. The abstract keeps
# that below TopMetal2, where the block routes everywhere, and gives
# TopMetal2 the block's own supply straps, the converter and its keep-out.
#
# scan_mode only passes through the lanes and reaches no register.
define top_view_rules
$(1)/aphid_ssp.views.sdc: constraints/aphid_ssp.func.sdc
	grep -v -E 'set_driving_cell|set_case_analysis .*scan_|set_false_path -(from|to) \[get_ports scan_' $$< > $$@

$(1)/handoff_views.md5: $(1)/final.def FORCE
	$$(call stamp,$(1)/final.def flow/top/abstract.tcl $$(TOP_FLOW) $$(LANE_VIEWS) $$(wildcard views/rx_converter_*.lib),)

$(1)/aphid_ssp.written.lef $(1)/aphid_ssp.shapes $(foreach suffix,$(VIEW_SUFFIXES),$(1)/aphid_ssp_$(suffix).written.lib) &: \
        $(1)/handoff_views.md5 $(1)/aphid_ssp.views.sdc $(foreach suffix,$(VIEW_SUFFIXES),$(1)/aphid_ssp_$(suffix).spef)
	for corner in $$(VIEW_CORNERS); do \
	    CORNER=$$$$corner VIEW_DIR=$(1) VIEW_SDC=$(1)/aphid_ssp.views.sdc \
	        $$(call view_session,flow/top/abstract.tcl,$(1)/handoff_views_$$$$corner.log) || exit 1; \
	done

$(1)/aphid_ssp.lef: $(1)/aphid_ssp.written.lef $(1)/aphid_ssp.shapes scripts/handoff_views.py
	python3 scripts/handoff_views.py lef $(1)/aphid_ssp.written.lef $(1)/aphid_ssp.shapes $$@ \
	    --closed-layers "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" --open-layers TopMetal2

$(1)/aphid_ssp_%.lib: $(1)/aphid_ssp_%.written.lib scripts/handoff_views.py signoff/aphid_ssp.toml
	python3 scripts/handoff_views.py liberty $$< $$@ --config signoff/aphid_ssp.toml --untimed scan_mode
endef

$(eval $(call top_view_rules,$(TOP)))

# Read-back and port slacks. The views are read into OpenROAD, and the model
# is timed by OpenSTA in a wrapper under the functional constraints, less
# the lines that name objects inside the block. The routed top is timed by
# OpenSTA from its netlist and the same corner's parasitics. Both take the
# port budgets from the clock ports, since the model has no registers to
# take a mean clock arrival from, so their slacks differ from sign-off's by
# that arrival, which the report gives.
#
# The model's port slacks must agree with the routed top's within
# VIEW_TOLERANCE_NS. The largest difference seen is 0.058 ns, on the hold
# check of range_ready at the slow corner, where the model is pessimistic.
# It comes from the timers: timed flat by the tool that wrote the model,
# the top agrees with the model within 0.021 ns. The asynchronous resets are
# listed but not compared, because their bound ignores the clock latency
# inside the block, which a model cannot tell apart.
VIEW_CHECKS := $(BUILD)/handoff_views
VIEW_TOLERANCE_NS := 0.075
VIEW_UNCOMPARED := rst_n ring_rst_n

# parasitics read back at one corner: $(call read_back_parasitics,CORNER,LEVEL,DIR,SPEF,LOG)
read_back_parasitics = CORNER=$(1) LEVEL=$(2) BUILD_DIR=$(3) READ_BACK_SPEF=$(4) \
    sta -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/read_back_parasitics.tcl > $(5) 2>&1

# port slacks of the model at one corner: $(call model_slacks,CORNER,MODEL,OUT)
model_slacks = python3 scripts/handoff_views.py wrapper $(2) $(3).v --name aphid_ssp_wrapper && \
    CORNER=$(1) SLACK_DESIGN=model SLACK_MODEL=$(2) SLACK_WRAPPER=$(3).v SLACK_SDC=$(VIEW_CHECKS)/wrapper.sdc \
    SLACK_OUT=$(3).txt sta -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/port_slacks.tcl > $(3).log 2>&1

# the comparison at one corner: $(call compare_slacks,CORNER,FLAT,MODEL,REPORT)
compare_slacks = python3 scripts/handoff_views.py compare $(2).txt $(3).txt $(4) --corner $(1) \
    --tolerance $(VIEW_TOLERANCE_NS) --uncompared "$(VIEW_UNCOMPARED)"

$(VIEW_CHECKS)/wrapper.sdc: constraints/aphid_ssp.func.sdc
	mkdir -p $(@D)
	grep -v -E 'u_conv|conv_clk|u_lane' $< > $@

# $(call check_views,DIR,OUT): the views of the routed top in DIR, with the
# lane's parasitics, checked into OUT
define check_views
	@mkdir -p $(2)
	READ_BACK_LEF=$(1)/aphid_ssp.lef READ_BACK_LIBS="$(foreach suffix,$(VIEW_SUFFIXES),$(1)/aphid_ssp_$(suffix).lib)" READ_BACK_DEF=$(1)/final.def \
	    openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/read_back_views.tcl > $(2)/read_back.log 2>&1; \
	    status=$$?; grep -E '^(ok   |FAIL |     |read_back_views)' $(2)/read_back.log; test $$status -eq 0
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    suffix=$$(echo $(VIEW_SUFFIXES) | tr ' ' '\n' | grep "^$$corner"); \
	    for level in lane top; do \
	        dir=$(1); design=aphid_ssp; \
	        if [ $$level = lane ]; then dir=$(LANE); design=aphid_lane; fi; \
	        $(call read_back_parasitics,$$corner,$$level,$$dir,$$dir/$${design}_$$suffix.spef,$(2)/parasitics_$${level}_$$corner.log) \
	            || failed="$$failed $$corner"; \
	        grep -E '^(aphid|Error)' $(2)/parasitics_$${level}_$$corner.log; \
	    done; \
	    BUILD_DIR=$(1) CORNER=$$corner SLACK_DESIGN=flat SLACK_SPEF=$(1)/aphid_ssp_$$suffix.spef SLACK_OUT=$(2)/flat_$$corner.txt \
	        sta -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/port_slacks.tcl > $(2)/flat_$$corner.log 2>&1 \
	        || { tail -n 3 $(2)/flat_$$corner.log; failed="$$failed $$corner"; continue; }; \
	    BUILD_DIR=$(1) CORNER=$$corner SLACK_DESIGN=flat SLACK_FROM_MEAN_ARRIVAL=1 SLACK_SPEF=$(1)/aphid_ssp_$$suffix.spef \
	        SLACK_OUT=$(2)/budgets_$$corner.txt sta -no_init -no_splash -threads $(VIEW_THREADS) -exit \
	        scripts/port_slacks.tcl > $(2)/budgets_$$corner.log 2>&1 \
	        || { tail -n 3 $(2)/budgets_$$corner.log; failed="$$failed $$corner"; continue; }; \
	    $(call model_slacks,$$corner,$(1)/aphid_ssp_$$suffix.lib,$(2)/model_$$corner) \
	        || { tail -n 3 $(2)/model_$$corner.log; failed="$$failed $$corner"; continue; }; \
	    $(call compare_slacks,$$corner,$(2)/flat_$$corner,$(2)/model_$$corner,$(2)/ports_$$corner.rpt) \
	        --budgets $(2)/budgets_$$corner.txt || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff-views: fails at$$failed"; exit 1; fi
endef

check-handoff-views: $(HANDOFF_VIEWS) $(VIEW_CHECKS)/wrapper.sdc
	$(call check_views,$(TOP),$(VIEW_CHECKS))

# A copy of the slow model with the setup and hold arcs of ping_valid 20%
# longer must fail the comparison on that port alone, an abstract whose
# TopMetal2 is left open over the converter must fail the read-back there,
# and so must the lane's slow parasitics with one net taken out.
check-handoff-views-fault: $(TOP)/aphid_ssp_slow_1p08V_125C.lib $(TOP_ABSTRACT) $(VIEW_CHECKS)/wrapper.sdc
	@test -f $(VIEW_CHECKS)/flat_slow.txt || { echo "check-handoff-views-fault: run check-handoff-views first"; exit 1; }
	mkdir -p $(VIEW_CHECKS)/fault
	python3 scripts/handoff_views.py scale-arc $< $(VIEW_CHECKS)/fault/aphid_ssp_slow_scaled.lib --pin ping_valid --scale 1.2
	$(call model_slacks,slow,$(VIEW_CHECKS)/fault/aphid_ssp_slow_scaled.lib,$(VIEW_CHECKS)/fault/model_slow)
	@if $(call compare_slacks,slow,$(VIEW_CHECKS)/flat_slow,$(VIEW_CHECKS)/fault/model_slow,$(VIEW_CHECKS)/fault/ports_slow.rpt) > /dev/null; then \
	    echo "check-handoff-views-fault: the scaled arcs passed"; exit 1; \
	fi
	@grep -E '^  ' $(VIEW_CHECKS)/fault/ports_slow.rpt
	@if grep -E '^  ' $(VIEW_CHECKS)/fault/ports_slow.rpt | grep -v -q '^  ping_valid '; then \
	    echo "check-handoff-views-fault: ports other than ping_valid failed too"; exit 1; \
	fi
	@echo "check-handoff-views-fault: the scaled arcs of ping_valid were found"

	awk '/^    LAYER TopMetal2 ;/ { open = 1; print; next } open && /RECT/ && !done { done = 1; next } { print }' \
	    $(TOP_ABSTRACT) > $(VIEW_CHECKS)/fault/aphid_ssp_converter_open.lef
	@if READ_BACK_LEF=$(VIEW_CHECKS)/fault/aphid_ssp_converter_open.lef READ_BACK_LIBS=$< READ_BACK_DEF=$(TOP)/final.def \
	    openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/read_back_views.tcl > $(VIEW_CHECKS)/fault/read_back.log 2>&1; then \
	    echo "check-handoff-views-fault: the open converter passed"; exit 1; \
	fi
	@grep '^FAIL ' $(VIEW_CHECKS)/fault/read_back.log
	@if grep '^FAIL ' $(VIEW_CHECKS)/fault/read_back.log | grep -v -q '^FAIL TopMetal2 is closed over the converter'; then \
	    echo "check-handoff-views-fault: the read-back failed on more than the converter"; exit 1; \
	fi
	@echo "check-handoff-views-fault: the open converter was found"

	awk '/^\*D_NET/ && ++nets == 200 { skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
	    $(LANE)/aphid_lane_slow_1p08V_125C.spef > $(VIEW_CHECKS)/fault/aphid_lane_slow_one_net_less.spef
	@if $(call read_back_parasitics,slow,lane,$(LANE),$(VIEW_CHECKS)/fault/aphid_lane_slow_one_net_less.spef,$(VIEW_CHECKS)/fault/parasitics.log); then \
	    echo "check-handoff-views-fault: the lane's parasitics without a net passed"; exit 1; \
	fi
	@grep -E '^aphid|^Error' $(VIEW_CHECKS)/fault/parasitics.log
	@echo "check-handoff-views-fault: the net without parasitics was found"
