ifeq ($(RELEASE_11),)
$(error tools/equiv_release.mk needs release 1.1's copies: include it after tests/compare/compare.mk)
endif

# Equivalence of the RTL with release 1.1, unit by unit. A unit is a level,
# or one module of it, with the same modules as black boxes in both RTLs and
# outputs that differ by design left out of both. Each unit is proved both
# ways: the reference of the RTL against a synthesis of release 1.1, and the
# reference of release 1.1 against a synthesis of the RTL. A level passes
# when every proof of its units passes and every register that no proof
# holds is listed with its reason.
EQUIV_RELEASE := $(COMPARE_OUT)/equiv
EQUIV_RELEASE_THREADS ?= 2
EQUIV_RELEASE_WALL_S ?= 900
EQUIV_RELEASE_BY_DESIGN := tests/compare/registers_by_design.txt

EQUIV_RELEASE_LIBS_aphid_lane = $(STDCELL_SLOW) $(call SRAM_SLOW,$(LANE_MACROS))
EQUIV_RELEASE_LIBS_aphid_ssp = $(STDCELL_SLOW) $(call SRAM_SLOW,$(TOP_MACROS)) views/rx_converter_slow_1p08V_125C.lib
EQUIV_RELEASE_BOXES_aphid_ssp := aphid_lane rx_converter

# units: level, top module, its instance in the level, boxes, outputs left
# out, clocks and further settings; box inputs that differ by design are
# taken off both designs
equiv_lane_level := aphid_lane
equiv_lane_top := aphid_lane
equiv_lane_instance := .
equiv_lane_boxes := lane_link lane_ddc sram_sp_512x64 sram_sp_512x32
equiv_lane_removed :=
equiv_lane_clocks := clk
equiv_lane_settings :=
equiv_lane_sdc := constraints/aphid_lane.func.sdc

equiv_lane_ddc_level := aphid_lane
equiv_lane_ddc_top := lane_ddc
equiv_lane_ddc_instance := u_ddc
equiv_lane_ddc_boxes :=
equiv_lane_ddc_removed :=
equiv_lane_ddc_clocks := clk
equiv_lane_ddc_settings :=
equiv_lane_ddc_sdc := constraints/compare_unit.sdc

equiv_lane_link_level := aphid_lane
equiv_lane_link_top := lane_link
equiv_lane_link_instance := u_link
equiv_lane_link_boxes :=
equiv_lane_link_removed := rese_out_data resw_out_data
equiv_lane_link_clocks := clk
equiv_lane_link_settings :=
equiv_lane_link_sdc := constraints/compare_unit.sdc

equiv_top_level := aphid_ssp
equiv_top_top := aphid_ssp
equiv_top_instance := .
equiv_top_boxes := aphid_lane rx_converter canceller sram_sp_512x64
equiv_top_removed :=
equiv_top_clocks := clk ring_clk
equiv_top_settings := control_rule=off
equiv_top_sdc := constraints/aphid_ssp.func.sdc

equiv_canceller_level := aphid_ssp
equiv_canceller_top := canceller
equiv_canceller_instance := u_canceller
equiv_canceller_boxes := sram_sp_512x32 sram_dp_256x32
equiv_canceller_removed := kern_read_data
# release 2.0 reads a kernel word only for a source lane with a nonzero
# amplitude, so the kernel memory's enable differs by design
equiv_canceller_dropped := u_kernel_memory.enable u_kernel_memory.read u_kernel_memory.address
equiv_canceller_clocks := clk
equiv_canceller_settings :=
equiv_canceller_sdc := constraints/compare_unit.sdc

EQUIV_RELEASE_UNITS_aphid_lane := lane lane_ddc lane_link
EQUIV_RELEASE_UNITS_aphid_ssp := top canceller

# RTL files of a level as a checkout's design file lists them: $(call release_rtl,ROOT,LEVEL)
release_rtl = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/designs/" + sys.argv[2] + ".json"))["files"]))' $(1) $(2))

# reference of a unit: $(call release_reference,ROOT,LEVEL,TOP,BOXES,REMOVED,OUT)
release_reference = mkdir -p $(dir $(6)) && $(SYNTH) ref --top $(3) $(addprefix --lib ,$(EQUIV_RELEASE_LIBS_$(2))) \
    $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(5)) --threads $(EQUIV_RELEASE_THREADS) \
    --findings $(6:.v=.findings) -o $(6) $(call release_rtl,$(1),$(2)) > $(6:.v=.log) 2>&1

# synthesis of a unit: $(call release_netlist_rules,NETLIST,ROOT,STAMP,UNIT)
define release_netlist_rules

$(1): export SYNTH_TOP := $(equiv_$(4)_top)
$(1): export SYNTH_RTL = $$(call release_rtl,$(2),$(equiv_$(4)_level))
$(1): export SYNTH_LIBS = $(EQUIV_RELEASE_LIBS_$(equiv_$(4)_level))
$(1): export SYNTH_TECH_LEF = $(TECH_LEF)
$(1): export SYNTH_DONT_USE = $(DONT_USE)
$(1): export SYNTH_BLACKBOXES := $(equiv_$(4)_boxes)
$(1): export SYNTH_SDC := $(equiv_$(4)_sdc)
$(1): export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(1): export SYNTH_NETLIST := $(1)
$(1): export SYNTH_THREADS = $(EQUIV_RELEASE_THREADS)
$(1): $(3) tools/synth.tcl $(equiv_$(4)_sdc) tools/equiv_release.mk
	mkdir -p $$(@D)
	$$(call synthesize,$$(@D)/1_synth.log)

endef

# Release 1.1's side of a unit, shared by every proof of that unit:
# $(call release_unit,UNIT)
define release_unit

$(EQUIV_RELEASE)/units/$(1)/release/$(equiv_$(1)_top).v: $(RELEASE_11)/src/applied tools/equiv_release.mk
	$$(call release_reference,$(RELEASE_11)/src,$(equiv_$(1)_level),$(equiv_$(1)_top),$(equiv_$(1)_boxes),$(equiv_$(1)_removed),$$@)

$(call release_netlist_rules,$(EQUIV_RELEASE)/units/$(1)/release_netlist/1_synth.v,$(RELEASE_11)/src,$(RELEASE_11)/src/applied,$(1))

endef

# The RTL's side of a unit, from a checkout: $(call design_unit,FOLDER,ROOT,STAMP,UNIT)
define design_unit

$(1)/design/$(equiv_$(4)_top).v: $(3) tools/equiv_release.mk
	$$(call release_reference,$(2),$(equiv_$(4)_level),$(equiv_$(4)_top),$(equiv_$(4)_boxes),$(equiv_$(4)_removed),$$@)

$(call release_netlist_rules,$(1)/design_netlist/1_synth.v,$(2),$(3),$(4))

endef

$(foreach unit,$(EQUIV_RELEASE_UNITS_aphid_lane) $(EQUIV_RELEASE_UNITS_aphid_ssp),$(eval $(call release_unit,$(unit))))
$(foreach unit,$(EQUIV_RELEASE_UNITS_aphid_lane) $(EQUIV_RELEASE_UNITS_aphid_ssp), \
    $(eval $(call design_unit,$(EQUIV_RELEASE)/units/$(unit),$(COMPARE_DESIGN_ROOT),$(COMPARE_DESIGN_SOURCES),$(unit))))

# inputs of a unit's proofs: $(call unit_inputs,FOLDER,UNIT)
unit_inputs = $(1)/design/$(equiv_$(2)_top).v $(1)/design_netlist/1_synth.v \
    $(EQUIV_RELEASE)/units/$(2)/release/$(equiv_$(2)_top).v $(EQUIV_RELEASE)/units/$(2)/release_netlist/1_synth.v

# job files of one direction: $(call release_jobs,FOLDER,UNIT,GOLDEN,NETLIST)
release_job = python3 tools/equiv/job.py --netlist $(4) --copy $(1)/netlist/$(equiv_$(2)_top).v \
    --reference $(3) --job $(1)/$(5).yaml --top $(equiv_$(2)_top) \
    $(addprefix --lib ,$(EQUIV_RELEASE_LIBS_$(equiv_$(2)_level))) $(addprefix --clock ,$(equiv_$(2)_clocks)) \
    $(addprefix --remove-port ,$(equiv_$(2)_removed)) $(addprefix --setting ,$(equiv_$(2)_settings)) \
    --threads $(EQUIV_RELEASE_THREADS) --wall $(EQUIV_RELEASE_WALL_S) $(6)

define release_jobs
	$(call release_job,$(1),$(2),$(3),$(4),paired,--setting registers=paired)
	$(call release_job,$(1),$(2),$(3),$(4),free,--setting registers=free --setting clock_gates=as_enables)
endef

dropped_inputs = $(addprefix --drop-input ,$(equiv_$(1)_dropped))

# release 1.1's side of a proof, with the inputs that differ by design taken
# off: $(call release_side_boxes,UNIT,IN,OUT,REPORT)
release_side_boxes = python3 tools/equiv/box_pins.py --netlist $(2) --boxes $(EQUIV_RELEASE)/units/$(1)/release/$(equiv_$(1)_top).v.boxes \
    --release-boxes $(EQUIV_RELEASE)/units/$(1)/release/$(equiv_$(1)_top).v.boxes --out $(3) --report $(4) $(call dropped_inputs,$(1))

# Both proofs of a unit. The boxes of both designs take release 1.1's pins:
# a box input that only the RTL has is taken off the RTL's side and listed
# in box_pins.txt. Each direction's exit status goes to its status file.
# $(call release_prove,FOLDER,UNIT)
define release_prove
	rm -rf $(1)/release_candidate $(1)/design_candidate
	mkdir -p $(1)/release_candidate/golden $(1)/design_candidate/golden
	python3 tools/equiv/registers.py pairing --design $(1)/design/$(equiv_$(2)_top).v \
	    --release $(EQUIV_RELEASE)/units/$(2)/release/$(equiv_$(2)_top).v --out $(1)/release_candidate/pairing
	cp $(1)/release_candidate/pairing $(1)/design_candidate/pairing
	python3 tools/equiv/box_pins.py --netlist $(1)/design/$(equiv_$(2)_top).v --boxes $(1)/design/$(equiv_$(2)_top).v.boxes \
	    --release-boxes $(EQUIV_RELEASE)/units/$(2)/release/$(equiv_$(2)_top).v.boxes \
	    --out $(1)/release_candidate/golden/$(equiv_$(2)_top).v --report $(1)/box_pins.txt $(call dropped_inputs,$(2))
	cp $(EQUIV_RELEASE)/units/$(2)/release/$(equiv_$(2)_top).v.boxes $(1)/release_candidate/golden/
	cp $(EQUIV_RELEASE)/units/$(2)/release/$(equiv_$(2)_top).v.boxes $(1)/design_candidate/golden/
	$(call release_side_boxes,$(2),$(EQUIV_RELEASE)/units/$(2)/release/$(equiv_$(2)_top).v,$(1)/design_candidate/golden/$(equiv_$(2)_top).v,$(1)/release_box_pins.txt)
	$(call release_side_boxes,$(2),$(EQUIV_RELEASE)/units/$(2)/release_netlist/1_synth.v,$(1)/release_candidate/release_netlist.v,$(1)/release_netlist_box_pins.txt)
	python3 tools/equiv/box_pins.py --netlist $(1)/design_netlist/1_synth.v --boxes $(1)/design/$(equiv_$(2)_top).v.boxes \
	    --release-boxes $(EQUIV_RELEASE)/units/$(2)/release/$(equiv_$(2)_top).v.boxes \
	    --out $(1)/design_netlist/boxed.v --report $(1)/design_netlist/box_pins.txt $(call dropped_inputs,$(2))
	$(call release_jobs,$(1)/release_candidate,$(2),$(1)/release_candidate/golden/$(equiv_$(2)_top).v,$(1)/release_candidate/release_netlist.v)
	$(call release_jobs,$(1)/design_candidate,$(2),$(1)/design_candidate/golden/$(equiv_$(2)_top).v,$(1)/design_netlist/boxed.v)
	tools/equiv/prove.sh $(1)/release_candidate; echo $$? > $(1)/release_candidate/status
	tools/equiv/prove.sh $(1)/design_candidate; echo $$? > $(1)/design_candidate/status
endef

# a unit's proofs pass only when both directions exit 0
unit_passed = test "$$(cat $(1)/release_candidate/status)" = 0 && test "$$(cat $(1)/design_candidate/status)" = 0

# whole references of a level, for the register list:
# $(call level_reference,OUT,ROOT,STAMP,LEVEL)
define level_reference

$(1): $(3)
	$$(call release_reference,$(2),$(4),$(4),$(EQUIV_RELEASE_BOXES_$(4)),,$$@)

endef

$(foreach level,aphid_lane aphid_ssp, \
    $(eval $(call level_reference,$(EQUIV_RELEASE)/$(level)/design/$(level).v,$(COMPARE_DESIGN_ROOT),$(COMPARE_DESIGN_SOURCES),$(level))) \
    $(eval $(call level_reference,$(EQUIV_RELEASE)/$(level)/release_rtl/$(level).v,$(RELEASE_11)/src,$(RELEASE_11)/src/applied,$(level))))

# the register check of a level: $(call release_registers,FOLDER,LEVEL,UNITS_FOLDER,LIST,OUT)
release_registers = python3 tools/equiv/registers.py check --design $(1)/design/$(2).v \
    --release $(EQUIV_RELEASE)/$(2)/release_rtl/$(2).v --by-design $(4) --level $(2) --out $(5) \
    $(foreach unit,$(EQUIV_RELEASE_UNITS_$(2)),--proof $(unit)=$(equiv_$(unit)_instance)=$(3)/$(unit)/design/$(equiv_$(unit)_top).v)

# the register check of a level and its verdict, after its proofs: $(call release_level,LEVEL)
define release_level
	$(call release_registers,$(EQUIV_RELEASE)/$(1),$(1),$(EQUIV_RELEASE)/units,$(EQUIV_RELEASE_BY_DESIGN),$(EQUIV_RELEASE)/$(1)/registers.txt); \
	    echo $$? > $(EQUIV_RELEASE)/$(1)/registers.status
	@rm -f $(EQUIV_RELEASE)/$(1)/proofs.txt
	@$(foreach unit,$(EQUIV_RELEASE_UNITS_$(1)),for direction in release_candidate design_candidate; do \
	    sed "s|^|$(unit) $$direction |" $(EQUIV_RELEASE)/units/$(unit)/$$direction/proof.txt >> $(EQUIV_RELEASE)/$(1)/proofs.txt; done;)
	@cat $(EQUIV_RELEASE)/$(1)/proofs.txt
	@test "$$(cat $(EQUIV_RELEASE)/$(1)/registers.status)" = 0 \
	    $(foreach unit,$(EQUIV_RELEASE_UNITS_$(1)),&& $(call unit_passed,$(EQUIV_RELEASE)/units/$(unit))) \
	    || { echo "equiv-1.1 $(1): FAIL, see $(EQUIV_RELEASE)/$(1)/registers.txt and proofs.txt"; exit 1; }
	@echo "equiv-1.1 $(1): PASS"
endef

level_inputs = $(EQUIV_RELEASE)/$(1)/design/$(1).v $(EQUIV_RELEASE)/$(1)/release_rtl/$(1).v \
    $(foreach unit,$(EQUIV_RELEASE_UNITS_$(1)),$(call unit_inputs,$(EQUIV_RELEASE)/units/$(unit),$(unit)))

.PHONY: equiv-1.1 equiv-1.1-lane equiv-1.1-top equiv-1.1-fault

equiv-1.1: equiv-1.1-lane equiv-1.1-top

equiv-1.1-lane: $(call level_inputs,aphid_lane)
	$(call release_prove,$(EQUIV_RELEASE)/units/lane,lane)
	$(call release_prove,$(EQUIV_RELEASE)/units/lane_ddc,lane_ddc)
	$(call release_prove,$(EQUIV_RELEASE)/units/lane_link,lane_link)
	$(call release_level,aphid_lane)

equiv-1.1-top: $(call level_inputs,aphid_ssp)
	$(call release_prove,$(EQUIV_RELEASE)/units/top,top)
	$(call release_prove,$(EQUIV_RELEASE)/units/canceller,canceller)
	$(call release_level,aphid_ssp)

# The lane of the planted late enable against release 1.1. Its added
# register is listed nowhere, and the proof of the down-converter must
# answer not equivalent (exit 1) both ways, not merely give no answer. The
# same check of the unchanged lane against a list without the entry of
# u_link.rese_out_data must find that register unlisted.
EQUIV_RELEASE_FAULT := $(EQUIV_RELEASE)/fault
EQUIV_RELEASE_FAULT_LIST := $(EQUIV_RELEASE_FAULT)/registers_without_rese_out_data.txt

$(eval $(call level_reference,$(EQUIV_RELEASE_FAULT)/aphid_lane/design/aphid_lane.v,$(LATE_ENABLE)/src,$(LATE_ENABLE)/src/applied,aphid_lane))
$(foreach unit,$(EQUIV_RELEASE_UNITS_aphid_lane), \
    $(eval $(call design_unit,$(EQUIV_RELEASE_FAULT)/units/$(unit),$(LATE_ENABLE)/src,$(LATE_ENABLE)/src/applied,$(unit))))

equiv-1.1-fault: $(EQUIV_RELEASE_FAULT)/aphid_lane/design/aphid_lane.v $(EQUIV_RELEASE)/aphid_lane/release_rtl/aphid_lane.v \
                 $(call unit_inputs,$(EQUIV_RELEASE_FAULT)/units/lane_ddc,lane_ddc) \
                 $(foreach unit,$(EQUIV_RELEASE_UNITS_aphid_lane),$(EQUIV_RELEASE_FAULT)/units/$(unit)/design/$(equiv_$(unit)_top).v) \
                 $(EQUIV_RELEASE)/aphid_lane/design/aphid_lane.v \
                 $(foreach unit,$(EQUIV_RELEASE_UNITS_aphid_lane),$(EQUIV_RELEASE)/units/$(unit)/design/$(equiv_$(unit)_top).v)
	$(call release_prove,$(EQUIV_RELEASE_FAULT)/units/lane_ddc,lane_ddc)
	$(call release_registers,$(EQUIV_RELEASE_FAULT)/aphid_lane,aphid_lane,$(EQUIV_RELEASE_FAULT)/units,$(EQUIV_RELEASE_BY_DESIGN),$(EQUIV_RELEASE_FAULT)/registers.txt); \
	    echo $$? > $(EQUIV_RELEASE_FAULT)/registers.status
	grep -v '^aphid_lane *u_link\.rese_out_data ' $(EQUIV_RELEASE_BY_DESIGN) > $(EQUIV_RELEASE_FAULT_LIST)
	$(call release_registers,$(EQUIV_RELEASE)/aphid_lane,aphid_lane,$(EQUIV_RELEASE)/units,$(EQUIV_RELEASE_FAULT_LIST),$(EQUIV_RELEASE_FAULT)/registers_unlisted.txt); \
	    echo $$? > $(EQUIV_RELEASE_FAULT)/registers_unlisted.status
	@grep -q '^  u_ddc\.freq_written .*NOT LISTED' $(EQUIV_RELEASE_FAULT)/registers.txt \
	    && test "$$(cat $(EQUIV_RELEASE_FAULT)/registers.status)" = 1 \
	    || { echo "equiv-1.1-fault: the mutant's added register was not reported"; exit 1; }
	@grep -q '^  u_link\.rese_out_data .*NOT LISTED' $(EQUIV_RELEASE_FAULT)/registers_unlisted.txt \
	    && test "$$(cat $(EQUIV_RELEASE_FAULT)/registers_unlisted.status)" = 1 \
	    || { echo "equiv-1.1-fault: a register outside every proof passed without its entry"; exit 1; }
	@for direction in release_candidate design_candidate; do \
	    status=$$(cat $(EQUIV_RELEASE_FAULT)/units/lane_ddc/$$direction/status); \
	    test "$$status" = 1 || { echo "equiv-1.1-fault: the down-converter's proof with the $$direction did not answer not equivalent (exit $$status)"; exit 1; }; \
	done
	@cat $(EQUIV_RELEASE_FAULT)/units/lane_ddc/release_candidate/proof.txt $(EQUIV_RELEASE_FAULT)/units/lane_ddc/design_candidate/proof.txt
	@echo "equiv-1.1-fault: the late enable and the unlisted register were found, as they must be"
