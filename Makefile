include tools/flow.mk

.DELETE_ON_ERROR:

BUILD := build

# kit views as sign-off reads them: the flow platform first, then the PDK;
# for SRAMs the PDK first (flow/common.tcl says why)
KIT_FOLDERS := $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_FOLDERS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram $(FLOW_HOME)/platforms/ihp-sg13g2
kit_file = $(firstword $(wildcard $(addsuffix /$(1),$(or $(2),$(KIT_FOLDERS)))))
STDCELL_SLOW := $(call kit_file,lib/sg13g2_stdcell_slow_1p08V_125C.lib)
TECH_LEF := $(call kit_file,lef/sg13g2_tech.lef)
SRAM_SLOW = $(foreach macro,$(1),$(call kit_file,lib/$(macro)_slow_1p08V_125C.lib,$(SRAM_FOLDERS)))

# cells that synthesis must not choose: scan flops come from the scan step
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp

# The constraints derate late paths by 5% for on-chip variation; synthesis
# takes the same share into its estimate of the layout.
export SYNTH_DERATE := 0.05

# RTL files of a level, as its design file lists them
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.PHONY: all synth-lane floorplan-lane place-lane lane-views lane-early check-floorplan check-floorplan-fault clean-lane \
        synth-top floorplan-top place-top FORCE
all: place-lane

# A stamp holds the checksums of a stage's inputs and settings. It is
# rewritten only when they change, so that a stage reruns on new content
# and not on a new file time.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one layout stage: $(call layout_stage,DIR,STAGE,INPUT,SCRIPT,OTHER_INPUTS)
define layout_stage
$(1)/$(2).md5: $(1)/$(3) FORCE
	$$(call stamp,$(1)/$(3) $(4) $(5),)
$(1)/$(2).odb: $(1)/$(2).md5
	$$(call place_and_route,$(4),$(1)/$(2).log)
$(1)/$(2).def: $(1)/$(2).odb
endef

# lane partition
LANE := $(BUILD)/aphid_lane
LANE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
LANE_RTL ?= $(call design_files,aphid_lane)
LANE_LIBS = $(STDCELL_SLOW) $(call SRAM_SLOW,$(LANE_MACROS))
LANE_SDC := constraints/aphid_lane.func.sdc constraints/aphid_lane.shift.sdc
LANE_FLOW := flow/common.tcl flow/lane/settings.tcl

synth-lane: $(LANE)/1_synth.v
floorplan-lane: $(LANE)/2_floorplan.odb
place-lane: $(LANE)/5_place.odb

$(LANE)/1_synth.md5: FORCE
	$(call stamp,$(LANE_RTL) constraints/aphid_lane.func.sdc tools/synth.tcl $(LANE_LIBS) $(TECH_LEF),$(DONT_USE) $(THREADS) $(SYNTH_DERATE))

$(LANE)/1_synth.v: export SYNTH_TOP := aphid_lane
$(LANE)/1_synth.v: export SYNTH_RTL = $(LANE_RTL)
$(LANE)/1_synth.v: export SYNTH_LIBS = $(LANE_LIBS)
$(LANE)/1_synth.v: export SYNTH_TECH_LEF = $(TECH_LEF)
$(LANE)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE)
$(LANE)/1_synth.v: export SYNTH_SDC := constraints/aphid_lane.func.sdc
$(LANE)/1_synth.v: export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(LANE)/1_synth.v: export SYNTH_NETLIST := $(LANE)/1_synth.v
$(LANE)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(LANE)/1_synth.v: $(LANE)/1_synth.md5
	$(call synthesize,$(LANE)/1_synth.log)
	cp $@ $(LANE)/synth.v
	cat $(LANE)/synth_counts.rpt

$(LANE)/%: export BUILD_DIR = $(LANE)
$(eval $(call layout_stage,$(LANE),2_floorplan,1_synth.v,flow/lane/floorplan.tcl,$(LANE_FLOW)))
$(eval $(call layout_stage,$(LANE),3_pdn,2_floorplan.def,flow/lane/pdn.tcl,$(LANE_FLOW)))
$(eval $(call layout_stage,$(LANE),4_scan,3_pdn.def,flow/lane/scan.tcl,$(LANE_FLOW)))
$(eval $(call layout_stage,$(LANE),5_place,4_scan.def,flow/lane/place.tcl,$(LANE_FLOW) $(LANE_SDC) flow/spares.tcl))

# The sizing choice compares the lane at both legal MACS_PER_SIDE; this
# synthesis at 1 is only counted.
size-lane-macs1: export SYNTH_TOP := aphid_lane
size-lane-macs1: export SYNTH_PARAMETERS := MACS_PER_SIDE=1
size-lane-macs1: export SYNTH_RTL = $(LANE_RTL)
size-lane-macs1: export SYNTH_LIBS = $(LANE_LIBS)
size-lane-macs1: export SYNTH_TECH_LEF = $(TECH_LEF)
size-lane-macs1: export SYNTH_DONT_USE = $(DONT_USE)
size-lane-macs1: export SYNTH_SDC := constraints/aphid_lane.func.sdc
size-lane-macs1: export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
size-lane-macs1: export SYNTH_NETLIST := $(BUILD)/aphid_lane_macs1/1_synth.v
size-lane-macs1: export SYNTH_THREADS = $(THREADS)
size-lane-macs1:
	mkdir -p $(BUILD)/aphid_lane_macs1
	$(call synthesize,$(BUILD)/aphid_lane_macs1/1_synth.log)
	cat $(BUILD)/aphid_lane_macs1/synth_counts.rpt

lane-early: $(LANE)/5_place.def
	cat $(LANE)/5_place.rpt
	signoff run signoff/aphid_lane.toml --early $<

# the lane's abstract and timing views for the top, one corner a session
LANE_VIEW_STAGE ?= final
LANE_VIEW_CLOCK := $(if $(filter 5_place 6_stitch,$(LANE_VIEW_STAGE)),ideal,propagated)
LANE_VIEWS := $(LANE)/aphid_lane.lef $(LANE)/aphid_lane_slow_1p08V_125C.lib \
              $(LANE)/aphid_lane_typ_1p20V_25C.lib $(LANE)/aphid_lane_fast_1p32V_m40C.lib \
              $(LANE)/aphid_lane_clock_slow_1p08V_125C.txt $(LANE)/aphid_lane_clock_typ_1p20V_25C.txt \
              $(LANE)/aphid_lane_clock_fast_1p32V_m40C.txt

lane-views: $(LANE_VIEWS)

# antenna figures of a lane abstract against the lane's layout and the
# kit's views (LANE_LEFS, in the lane's back end): $(call check_lane_antenna,ABSTRACT,DEF)
check_lane_antenna = python3 scripts/check_lane_antenna.py --abstract $(1) --def $(2) --tech-lef $(TECH_LEF) \
    $(addprefix --lef ,$(LANE_LEFS))

$(LANE)/views.md5: $(LANE)/$(LANE_VIEW_STAGE).def FORCE
	$(call stamp,$(LANE)/$(LANE_VIEW_STAGE).def flow/lane/abstract.tcl flow/lane/lef_antenna.tcl scripts/check_lane_antenna.py constraints/aphid_lane.views.sdc $(LANE_FLOW),$(LANE_VIEW_STAGE) $(LANE_VIEW_CLOCK))

# The top's antenna repair sees across the lane's edge only through the
# abstract's antenna figures, so the abstract is held to the routed lane.
$(LANE_VIEWS) &: $(LANE)/views.md5
	for corner in slow typ fast; do \
	    CORNER=$$corner VIEW_STAGE=$(LANE_VIEW_STAGE) $(if $(filter propagated,$(LANE_VIEW_CLOCK)),CLOCK_PROPAGATED=1) $(call place_and_route,flow/lane/abstract.tcl,$(LANE)/views_$$corner.log) || exit 1; \
	done
	$(call check_lane_antenna,$(LANE)/aphid_lane.lef,$(LANE)/$(LANE_VIEW_STAGE).def) > $(LANE)/views_antenna.log; \
	    status=$$?; cat $(LANE)/views_antenna.log; exit $$status

clean-lane:
	rm -rf $(LANE)

# floorplan and scan targets of the placed lane
check-floorplan: $(LANE)/5_place.def
	tclsh scripts/check_floorplan.tcl $<

# The check must fail on a copy whose even bank sits 200 um below the north edge.
check-floorplan-fault: $(LANE)/5_place.def
	awk '/^ *- [^ ]*even[^ ]* RM_IHPSG13_1P_512x64/ { $$8 = $$8 - 200000 } 1' $< > $(LANE)/5_place_moved_bank.def
	@if tclsh scripts/check_floorplan.tcl $(LANE)/5_place_moved_bank.def; then \
	    echo "check-floorplan-fault: a moved bank passed the check"; exit 1; \
	else \
	    echo "check-floorplan-fault: the moved bank was found"; \
	fi

# top level, with the lane and the converter as black boxes
TOP := $(BUILD)/aphid_ssp
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_RTL ?= $(call design_files,aphid_ssp)
TOP_LIBS = $(STDCELL_SLOW) $(call SRAM_SLOW,$(TOP_MACROS)) views/rx_converter_slow_1p08V_125C.lib \
           $(LANE)/aphid_lane_slow_1p08V_125C.lib
TOP_SDC := constraints/aphid_ssp.func.sdc constraints/aphid_ssp.shift.sdc
TOP_FLOW := flow/common.tcl flow/top/settings.tcl views/rx_converter.lef $(LANE_VIEWS)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/5_place.odb

$(TOP)/1_synth.md5: $(LANE_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) constraints/aphid_ssp.func.sdc tools/synth.tcl $(TOP_LIBS) $(TECH_LEF),$(DONT_USE) $(THREADS) $(SYNTH_DERATE))

$(TOP)/1_synth.v: export SYNTH_TOP := aphid_ssp
$(TOP)/1_synth.v: export SYNTH_RTL = $(TOP_RTL)
$(TOP)/1_synth.v: export SYNTH_LIBS = $(TOP_LIBS)
$(TOP)/1_synth.v: export SYNTH_TECH_LEF = $(TECH_LEF)
$(TOP)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE)
$(TOP)/1_synth.v: export SYNTH_BLACKBOXES := aphid_lane rx_converter
$(TOP)/1_synth.v: export SYNTH_SDC := constraints/aphid_ssp.func.sdc
$(TOP)/1_synth.v: export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(TOP)/1_synth.v: export SYNTH_NETLIST := $(TOP)/1_synth.v
$(TOP)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(TOP)/1_synth.v: $(TOP)/1_synth.md5
	$(call synthesize,$(TOP)/1_synth.log)
	cp $@ $(TOP)/synth.v
	cat $(TOP)/synth_counts.rpt

$(TOP)/%: export BUILD_DIR = $(TOP)
$(eval $(call layout_stage,$(TOP),2_floorplan,1_synth.v,flow/top/floorplan.tcl,$(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),3_pdn,2_floorplan.def,flow/top/pdn.tcl,$(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),4_scan,3_pdn.def,flow/top/scan.tcl,$(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),5_place,4_scan.def,flow/top/place.tcl,$(TOP_FLOW) $(TOP_SDC) flow/spares.tcl))

# back end of the lane: scan chains, clock tree, routing, GDS
include flow/lane/backend.mk
include flow/top/backend.mk

# hand-off constraints and the lane's budget set
include scripts/handoff_sdc.mk

# equivalence of the lane flow's netlists with the RTL
include tools/equiv.mk

# own checks: four-state reset check and the sample-path register count
include tools/own_checks.mk
include tests/reset_x/reset_x.mk
include tests/ring_reply/ring_reply.mk
include tests/dropped_lines/dropped_lines.mk
include scripts/own_checks.mk
include tests/scan_shift/scan_shift.mk
include tests/compare/compare.mk
include tests/bench/bench.mk
include tests/sram_gate/sram_gate.mk
include tools/equiv_release.mk
include scripts/layout_checks.mk
include tests/lane_antenna/lane_antenna.mk
include scripts/flat_timing.mk
include scripts/flat_power.mk
include scripts/release_checks.mk
include scripts/cell_classes.mk
include scripts/spares.mk
include scripts/pin_table.mk
include scripts/handoff_views.mk

# The locked top bench reads its cases from the folder where release 2.1's
# patched copy kept them. This copy of tests/cases stands there for every
# run of that bench.
BENCH_CASES := $(BUILD)/aphid_ssp_eco2/src/tests/cases

.PHONY: bench-cases

bench-cases: $(BENCH_CASES)/copied

$(BUILD)/bench_cases.md5: FORCE
	$(call stamp,$(sort $(wildcard tests/cases/*)),)

$(BENCH_CASES)/copied: $(BUILD)/bench_cases.md5
	rm -rf $(BENCH_CASES)
	mkdir -p $(BENCH_CASES)
	cp tests/cases/* $(BENCH_CASES)/
	touch $@

# The test command of CI: model self-tests, the four-state reset check of
# the RTL, the ring reply and dropped-line benches with their faults, lock,
# design, bench, mutants and coverage of both levels (the top's bench-based
# checks are open, and every case of its bench runs in the project's
# simulator instead), the lane's flow through global
# placement with its equivalence and floorplan checks, the top placed on
# the lane's views, and the early sign-off of both placed levels.
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-lane ci-top

ci: ci-function ci-lane ci-top

ci-function: bench-cases
	python3 -m pytest -q model
	$(MAKE) reset-x-rtl ring-reply ring-reply-fault dropped-lines dropped-lines-fault
	signoff run signoff/aphid_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aphid_lane_function
	signoff run signoff/aphid_ssp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aphid_ssp_function
	$(MAKE) bench-top-rtl

ci-lane: $(LANE)/5_place.def
	$(MAKE) lane-views equiv-lane check-floorplan check-floorplan-fault
	signoff run signoff/aphid_lane.toml --early $(LANE)/5_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aphid_lane_early

ci-top: ci-lane $(TOP)/5_place.def bench-cases
	cat $(TOP)/5_place.rpt
	$(MAKE) reset-x-netlist count-sample-registers check-top-placement
	signoff run signoff/aphid_ssp.toml --early $(TOP)/5_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_aphid_ssp_early

# Full rebuild and sign-off: both levels from the RTL to GDS, the sign-off
# command on the lane and then the top (whose levels checks read the lane's
# run), and the project's own checks. Failures here are the next work.
.PHONY: signoff signoff-lane signoff-top signoff-runs own-checks own-checks-layouts handoff

# The levels' runs and the own checks that read only the layouts go side
# by side; the checks that read a run's parasitics follow the runs. The
# sub-makes that run beside each other name no built file, so that no stamp
# is written twice at once.
SIGNOFF_BUILDS = $(LANE)/final.gds $(LANE_VIEWS) $(TOP)/final.gds bench-cases

# A failed run does not stop the rest, so that every check is seen; the
# target fails at the end if anything failed.
signoff:
	$(MAKE) $(SIGNOFF_BUILDS)
	@status=0; \
	$(MAKE) -j2 -k signoff-runs own-checks-layouts || status=1; \
	$(MAKE) -j1 -k $(OWN_CHECKS_AFTER_SIGNOFF) || status=1; \
	exit $$status

signoff-runs:
	@status=0; \
	signoff run signoff/aphid_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/aphid_ssp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# One job at a time inside: several of these checks start sub-makes of
# their own, which would otherwise write the same stamps at once.
own-checks-layouts:
	$(MAKE) -j1 -k $(OWN_CHECKS_LAYOUT)

# SIGNOFF_FLAGS takes --record or --release for a run that records or
# releases
SIGNOFF_FLAGS ?=

signoff-lane: $(LANE)/final.gds $(LANE_VIEWS) bench-cases
	signoff run signoff/aphid_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-lane $(TOP)/final.gds
	signoff run signoff/aphid_ssp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# own checks; those of the second list read the sign-off runs' parasitics
OWN_CHECKS_LAYOUT := check-floorplan equiv-lane reset-x-rtl reset-x-netlist count-sample-registers \
    scan-shift-lane scan-shift-top check-top-layout flat-timing flat-timing-115 measure-clocks check-lane-antenna \
    check-handoff-views check-spares check-abstract check-spares-fault check-abstract-fault \
    check-lane-views-power check-lane-views-power-fault check-sram-gate check-sram-gate-mutants \
    bench-top-rtl bench-top-netlist bench-115 bench-fault scan-shift-top-fault reset-x-fault compare-2.1 compare-2.1-fault \
    ring-reply ring-reply-fault dropped-lines dropped-lines-fault
OWN_CHECKS_AFTER_SIGNOFF := check-handoff-sdc check-flat-power check-flat-power-fault flat-power-fault

own-checks: $(LANE)/final.gds $(TOP)/final.gds
	$(MAKE) -k $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_AFTER_SIGNOFF)

# hand-off set: GDS, abstracts, timing models, netlists, SPEF at each
# corner and constraints resolved to numbers, of both levels; the lane's
# budgets; the flat timing reports; the converter's views; the test notes.
# The resolved constraints are written from the sign-off runs' parasitics,
# so the set follows make signoff. Earlier releases are rebuilt from their
# own commits (README).
HANDOFF := $(BUILD)/handoff

# $(call write_handoff,OUT,TOP_DIR,TOP_SDC_FILES,FLAT_DIR,TOP_EXTRA_FILES)
define write_handoff
	rm -rf $(1)
	mkdir -p $(1)/aphid_lane $(1)/aphid_ssp/flat_timing $(1)/rx_converter
	cp $(LANE)/final.gds $(1)/aphid_lane/aphid_lane.gds
	cp $(LANE_VIEWS) $(1)/aphid_lane/
	cp $(LANE)/final.v $(1)/aphid_lane/aphid_lane.v
	cp $(LANE_SPEFS) $(1)/aphid_lane/
	cp $(filter $(HANDOFF_SDC_OUT)/aphid_lane.%,$(HANDOFF_SDC_FILES)) $(LANE_BUDGET_FILES) $(1)/aphid_lane/
	cp $(2)/final.gds $(1)/aphid_ssp/aphid_ssp.gds
	cp $(call top_views,$(2)) $(1)/aphid_ssp/
	cp $(2)/final.v $(1)/aphid_ssp/aphid_ssp.v
	cp $(3) $(1)/aphid_ssp/
	cp $(2)/pin_groups.rst $(2)/pins.rst $(1)/aphid_ssp/
	cp $(4)/*.rpt $(1)/aphid_ssp/flat_timing/
	$(if $(5),cp $(5) $(1)/aphid_ssp/)
	cp views/rx_converter.lef views/rx_converter_*.lib $(1)/rx_converter/
	cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cat $(1)/SHA256SUMS
endef

handoff: $(LANE)/final.gds $(LANE_VIEWS) $(TOP)/final.gds $(HANDOFF_VIEWS) $(HANDOFF_SDC_FILES) $(LANE_BUDGET_FILES)
	$(MAKE) flat-timing pin-table
	$(call write_handoff,$(HANDOFF),$(TOP),$(filter $(HANDOFF_SDC_OUT)/aphid_ssp.%,$(HANDOFF_SDC_FILES)),$(FLAT_OUT),doc/test_notes.rst)

# layout pictures of doc/pictures, drawn by OpenROAD's viewer without a
# display: $(call layout_picture,DEF,PNG,MACROS,EXTRA_LEF)
.PHONY: pictures

layout_picture = mkdir -p $(BUILD)/pictures && QT_QPA_PLATFORM=offscreen DEF=$(1) PNG=$(2) MACROS="$(3)" \
    EXTRA_LEF="$(4)" WIDTH=1600 openroad -exit scripts/layout_picture.tcl > $(BUILD)/pictures/$(notdir $(2:.png=.log)) 2>&1

pictures: $(LANE)/final.def $(LANE_VIEWS) $(TOP)/5_place.def $(TOP)/final.def
	$(call layout_picture,$(LANE)/final.def,doc/pictures/aphid_lane_routed.png,$(LANE_MACROS),)
	$(call layout_picture,$(TOP)/5_place.def,doc/pictures/aphid_ssp_placed.png,$(TOP_MACROS),$(LANE)/aphid_lane.lef views/rx_converter.lef)
	$(call layout_picture,$(TOP)/final.def,doc/pictures/aphid_ssp_routed.png,$(TOP_MACROS),$(LANE)/aphid_lane.lef views/rx_converter.lef)
