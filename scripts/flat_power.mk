# routed netlists of both levels, and the parasitics of sign-off's extraction
FLAT_POWER_TOP_DIR ?= build/aphid_ssp
FLAT_POWER_LANE_DIR ?= build/aphid_lane
FLAT_POWER_TOP_NETLIST ?= $(FLAT_POWER_TOP_DIR)/final.v
FLAT_POWER_LANE_NETLIST ?= $(FLAT_POWER_LANE_DIR)/final.v
FLAT_POWER_TOP_SPEF ?= build/signoff/aphid_ssp/parasitics/typ_1p20V_25C.spef
FLAT_POWER_LANE_SPEF ?= build/signoff/aphid_lane/parasitics/typ_1p20V_25C.spef
FLAT_POWER_LANE_SPEFS ?= $(FLAT_POWER_LANE_SPEF)
FLAT_POWER_SDC ?= constraints/aphid_ssp.func.sdc
FLAT_POWER_OUT ?= build/flat_power

# sign-off figures that the result is set beside
FLAT_POWER_TOP_NAME ?= aphid_ssp
FLAT_POWER_FIGURES ?= runs/signoff.csv

# acceptance of the inputs: pins with activity from the run, and drivers
# without parasitics, in each lane instance and in the top
FLAT_POWER_LEAST_ACTIVITY := 0.95
FLAT_POWER_MOST_UNANNOTATED := 0.01

FLAT_POWER_RTL_TIMEOUT_S ?= 300
FLAT_POWER_RUN_TIMEOUT_S ?= 1500
FLAT_POWER_TIMEOUT_S ?= 900

include tests/harness/harness.mk

# bench, converter model and design file of the workload run
FLAT_POWER_BENCH ?= tb/aphid_bench_pkg.sv tb/aphid_ssp_tb.sv
FLAT_POWER_CONVERTER ?= $(HARNESS_CONVERTER)
FLAT_POWER_DESIGN ?= aphid_ssp
FLAT_POWER_RTL = $(HARNESS_MODELS) $(FLAT_POWER_CONVERTER) \
    $(filter-out %/rx_converter.sv,$(call design_files,$(FLAT_POWER_DESIGN))) $(FLAT_POWER_BENCH)
FLAT_POWER_SRAMS := $(filter-out %/sg13g2_udp.v %/sg13g2_stdcell.v,$(HARNESS_MODELS))
FLAT_POWER_CELL_LIBERTY = $(call kit_file,lib/sg13g2_stdcell_typ_1p20V_25C.lib)
FLAT_POWER_GATE = $(FLAT_POWER_OUT)/cell_models.sv $(FLAT_POWER_SRAMS) $(FLAT_POWER_CONVERTER) \
    $(FLAT_POWER_LANE_NETLIST) $(FLAT_POWER_TOP_NETLIST) $(FLAT_POWER_BENCH)

.PHONY: flat-power flat-power-fault

# the window: the RTL run's throughput figures, which the netlist run must repeat
$(FLAT_POWER_OUT)/window.txt: $(FLAT_POWER_RTL)
	@mkdir -p $(@D)
	@$(call harness_require,flat-power,rtl,$^)
	@timeout $(FLAT_POWER_RTL_TIMEOUT_S) $(call simulate_rtl,aphid_ssp_tb,$^,+test=workload) > $(@D)/rtl.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(@D)/rtl.log; then \
	        tail -n 20 $(@D)/rtl.log; echo "flat-power: the RTL workload failed (exit $$status)"; exit 1; \
	    fi
	awk '/^FIGURE measure_(start|end)_ns / { print $$2, $$3 }' $(@D)/rtl.log > $@
	@test $$(wc -l < $@) -eq 2 || { echo "flat-power: the RTL run gave no window"; exit 1; }
	@cat $@

$(FLAT_POWER_OUT)/cell_models.sv: $(FLAT_POWER_TOP_NETLIST) $(FLAT_POWER_LANE_NETLIST) scripts/liberty_models.py
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py --liberty $(FLAT_POWER_CELL_LIBERTY) --out $@ $(FLAT_POWER_TOP_NETLIST) $(FLAT_POWER_LANE_NETLIST)

$(FLAT_POWER_OUT)/gate/Vbench: $(FLAT_POWER_GATE) scripts/window_activity.cpp
	@$(call harness_require,flat-power,netlist,$^)
	rm -rf $(@D)
	$(call build_window_run,aphid_ssp_tb,$(@D),$^) > $(FLAT_POWER_OUT)/gate_build.log 2>&1 || \
	    { tail -n 20 $(FLAT_POWER_OUT)/gate_build.log; exit 1; }

# one netlist run of the workload with the nets' activity over the window
# alone, whose own figures must equal the RTL run's
$(FLAT_POWER_OUT)/window_nets.saif: $(FLAT_POWER_OUT)/gate/Vbench $(FLAT_POWER_OUT)/window.txt
	timeout $(FLAT_POWER_RUN_TIMEOUT_S) $< +test=workload \
	    +activity_from_ns=$$(awk '$$1 == "measure_start_ns" { print $$2 }' $(@D)/window.txt) \
	    +activity_to_ns=$$(awk '$$1 == "measure_end_ns" { print $$2 }' $(@D)/window.txt) \
	    +activity_out=$@ > $(@D)/gate.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(@D)/gate.log; then \
	        tail -n 20 $(@D)/gate.log; rm -f $@; echo "flat-power: the netlist workload failed (exit $$status)"; exit 1; \
	    fi
	@awk '/^FIGURE measure_(start|end)_ns / { print $$2, $$3 }' $(@D)/gate.log > $(@D)/gate_window.txt
	@if ! cmp -s $(@D)/window.txt $(@D)/gate_window.txt; then \
	    diff $(@D)/window.txt $(@D)/gate_window.txt; rm -f $@; \
	    echo "flat-power: the netlist run measured another window than the RTL run"; exit 1; \
	fi
	@grep '^window activity' $(@D)/gate.log

$(FLAT_POWER_OUT)/activity.saif: $(FLAT_POWER_OUT)/window_nets.saif scripts/flat_power.py
	python3 scripts/flat_power.py saif --top $(FLAT_POWER_TOP_NETLIST) --lane $(FLAT_POWER_LANE_NETLIST) \
	    --activity $< --trace-scope TOP/aphid_ssp_tb/dut --scope aphid_ssp_tb/dut \
	    --from-ns $$(awk '$$1 == "measure_start_ns" { print $$2 }' $(@D)/window.txt) \
	    --to-ns $$(awk '$$1 == "measure_end_ns" { print $$2 }' $(@D)/window.txt) --out $@

# one timer session over both levels: $(call flat_power_session,OUT,LANE_SPEFS,SAIF)
flat_power_session = (mkdir -p $(1) && export FLAT_POWER_OUT=$(1) FLAT_POWER_TOP_NETLIST=$(FLAT_POWER_TOP_NETLIST) \
    FLAT_POWER_LANE_NETLIST=$(FLAT_POWER_LANE_NETLIST) FLAT_POWER_TOP_SPEF=$(FLAT_POWER_TOP_SPEF) \
    FLAT_POWER_LANE_SPEFS="$(2)" FLAT_POWER_SAIF=$(3) FLAT_POWER_SCOPE=aphid_ssp_tb/dut FLAT_POWER_SDC=$(FLAT_POWER_SDC) \
    FLAT_POWER_LEAST_ACTIVITY=$(FLAT_POWER_LEAST_ACTIVITY) FLAT_POWER_MOST_UNANNOTATED=$(FLAT_POWER_MOST_UNANNOTATED) \
    BUILD_DIR=build/aphid_ssp && $(call measure_power,scripts/flat_power.tcl,$(1)/session.log,$(FLAT_POWER_TIMEOUT_S)))

figure_of = $$(awk -F, '$$1 == "$(1)" && $$2 == "power_mw" { print $$3 }' $(FLAT_POWER_FIGURES))

# the inputs are looked for before the netlist run, which takes minutes
.PHONY: flat-power-inputs
flat-power-inputs:
	@for file in $(FLAT_POWER_TOP_NETLIST) $(FLAT_POWER_LANE_NETLIST) $(FLAT_POWER_TOP_SPEF) \
	        $(filter-out none,$(FLAT_POWER_LANE_SPEFS)) $(FLAT_POWER_FIGURES); do \
	    test -f $$file || { echo "flat-power: $$file is missing"; exit 1; }; \
	done
	@grep -q "^aphid_lane,power_mw," $(FLAT_POWER_FIGURES) || \
	    { echo "flat-power: $(FLAT_POWER_FIGURES) gives no sign-off power of aphid_lane"; exit 1; }
	@grep -q "^$(FLAT_POWER_TOP_NAME),power_mw," $(FLAT_POWER_FIGURES) || \
	    echo "flat-power: $(FLAT_POWER_FIGURES) gives no sign-off power of $(FLAT_POWER_TOP_NAME) (its power check is open), so none is set beside" 

flat-power: flat-power-inputs $(FLAT_POWER_OUT)/activity.saif
	@rm -f $(FLAT_POWER_OUT)/power.rpt $(FLAT_POWER_OUT)/flat_power.rpt
	@$(call flat_power_session,$(FLAT_POWER_OUT),$(FLAT_POWER_LANE_SPEFS),$(FLAT_POWER_OUT)/activity.saif) || \
	    { cat $(FLAT_POWER_OUT)/power.rpt 2>/dev/null || tail -n 5 $(FLAT_POWER_OUT)/session.log; \
	      echo "flat-power: the measurement refused its inputs"; exit 1; }
	@{ cat $(FLAT_POWER_OUT)/window.txt; sed -n 's/^window activity: the run ended at \([0-9.]*\) ns$$/run_end_ns \1/p' \
	    $(FLAT_POWER_OUT)/gate.log; } > $(FLAT_POWER_OUT)/times.txt
	python3 scripts/flat_power.py report --top $(FLAT_POWER_TOP_NETLIST) --lane $(FLAT_POWER_LANE_NETLIST) \
	    --power $(FLAT_POWER_OUT) --window $(FLAT_POWER_OUT)/times.txt \
	    --lane-reference-mw $(call figure_of,aphid_lane) $$(top=$(call figure_of,$(FLAT_POWER_TOP_NAME)); [ -n "$$top" ] && echo "--top-reference-mw $$top") \
	    --out $(FLAT_POWER_OUT)/flat_power.rpt

# The measurement must refuse the run's activity when u_lane2 is read
# without its parasitics, and when the activity of u_lane1 is left out, and
# name that lane each time.
FLAT_POWER_FAULT_OUT := $(FLAT_POWER_OUT)/fault
flat-power-fault: flat-power-inputs $(FLAT_POWER_OUT)/activity.saif
	@mkdir -p $(FLAT_POWER_FAULT_OUT)
	@rm -f $(FLAT_POWER_FAULT_OUT)/*/power.rpt
	@lane_spef=$(word 1,$(FLAT_POWER_LANE_SPEFS)); \
	if $(call flat_power_session,$(FLAT_POWER_FAULT_OUT)/parasitics,$$lane_spef $$lane_spef none $$lane_spef,$(FLAT_POWER_OUT)/activity.saif); then \
	    echo "flat-power-fault: u_lane2 without parasitics was measured"; exit 1; \
	fi
	@tail -n 1 $(FLAT_POWER_FAULT_OUT)/parasitics/power.rpt
	@grep -q '^fails:.*u_lane2: [0-9.]*% of its drivers lack parasitics' $(FLAT_POWER_FAULT_OUT)/parasitics/power.rpt || \
	    { echo "flat-power-fault: the run failed, but not on the parasitics of u_lane2"; exit 1; }
	awk '/^\(INSTANCE u_lane1$$/ { skip = 1; next } skip && /^\)$$/ { skip = 0; next } !skip' $(FLAT_POWER_OUT)/activity.saif \
	    > $(FLAT_POWER_FAULT_OUT)/without_u_lane1.saif
	@test $$(wc -l < $(FLAT_POWER_FAULT_OUT)/without_u_lane1.saif) -lt $$(wc -l < $(FLAT_POWER_OUT)/activity.saif) || \
	    { echo "flat-power-fault: the activity of u_lane1 was not taken out"; exit 1; }
	@if $(call flat_power_session,$(FLAT_POWER_FAULT_OUT)/activity,$(FLAT_POWER_LANE_SPEFS),$(FLAT_POWER_FAULT_OUT)/without_u_lane1.saif); then \
	    echo "flat-power-fault: u_lane1 without activity was measured"; exit 1; \
	fi
	@tail -n 1 $(FLAT_POWER_FAULT_OUT)/activity/power.rpt
	@grep -q '^fails:.*u_lane1: only [0-9.]*% of its pins have activity' $(FLAT_POWER_FAULT_OUT)/activity/power.rpt || \
	    { echo "flat-power-fault: the run failed, but not on the activity of u_lane1"; exit 1; }
	@echo "flat-power-fault: both faults were refused"
