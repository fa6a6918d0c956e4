# Release 1.1: the converter held off from reset and in scan, as a change
# on the routed release 1.0 top. The frozen RTL and tests stay as they are;
# the patches here are applied to a copy, which the change's synthesis,
# benches, equivalence and sign-off read.

ECO1 := $(BUILD)/aphid_ssp_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_FILES := $(shell find rtl tb model tests -type f ! -path '*__pycache__*' | sort)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/applied

$(ECO1)/sources.md5: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_BASE_FILES),)

$(ECO1_SRC)/applied: $(ECO1)/sources.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - --exclude=__pycache__ rtl tb model tests | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# synthesis of the patched RTL, as the top's, for the equivalence checks
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(call design_files,aphid_ssp))

$(ECO1)/1_synth.md5: $(ECO1_SRC)/applied $(LANE_VIEWS) FORCE
	$(call stamp,$(ECO1_RTL) constraints/aphid_ssp.func.sdc tools/synth.tcl $(TOP_LIBS) $(TECH_LEF),$(DONT_USE) $(THREADS))

$(ECO1)/1_synth.v: export SYNTH_TOP := aphid_ssp
$(ECO1)/1_synth.v: export SYNTH_RTL = $(ECO1_RTL)
$(ECO1)/1_synth.v: export SYNTH_LIBS = $(TOP_LIBS)
$(ECO1)/1_synth.v: export SYNTH_TECH_LEF = $(TECH_LEF)
$(ECO1)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE)
$(ECO1)/1_synth.v: export SYNTH_BLACKBOXES := aphid_lane rx_converter
$(ECO1)/1_synth.v: export SYNTH_SDC := constraints/aphid_ssp.func.sdc
$(ECO1)/1_synth.v: export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(ECO1)/1_synth.v: export SYNTH_NETLIST := $(ECO1)/1_synth.v
$(ECO1)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(ECO1)/1_synth.v: $(ECO1)/1_synth.md5
	$(call synthesize,$(ECO1)/1_synth.log)
	cat $(ECO1)/synth_counts.rpt

# The change on the routed release 1.0 top: edits, fill and routing of the
# changed nets as 8_route, then the top's own finishing step and GDS.
.PHONY: eco1-layout eco1-gds

eco1-layout: $(ECO1)/final.odb
eco1-gds: $(ECO1)/final.gds

$(ECO1)/%: export BUILD_DIR = $(ECO1)
$(ECO1)/%: export ECO_START = $(TOP)

$(ECO1)/8_route.md5: $(TOP)/final.def FORCE
	$(call stamp,$(TOP)/final.def $(TOP)/final.spef eco/eco1/layout.tcl flow/backend.tcl $(TOP_VIEWS),)
$(ECO1)/8_route.odb: $(ECO1)/8_route.md5
	$(call place_and_route,eco/eco1/layout.tcl,$(ECO1)/8_route.log)
	cat $(ECO1)/eco.rpt
$(ECO1)/8_route.def: $(ECO1)/8_route.odb

$(ECO1)/final.md5: $(ECO1)/8_route.def FORCE
	$(call stamp,$(ECO1)/8_route.def flow/top/finish.tcl flow/backend.tcl $(TOP_VIEWS),)
$(ECO1)/final.odb: $(ECO1)/final.md5
	$(call place_and_route,flow/top/finish.tcl,$(ECO1)/final.log)
	cat $(ECO1)/final.rpt
$(ECO1)/final.def: $(ECO1)/final.odb

$(ECO1)/9_gds.md5: $(ECO1)/final.def $(LANE)/final.gds FORCE
	$(call stamp,$(ECO1)/final.def flow/gds.py $(KIT_LAYERS) $(TOP_LEFS) $(TOP_CELL_GDS) $(LANE)/final.gds,)
$(ECO1)/final.gds: $(ECO1)/9_gds.md5
	$(PYTHON_EXE) flow/gds.py --def $(ECO1)/final.def --out $@ --lyt $(KIT_LAYERS) --lef $(TOP_LEFS) \
	    --gds $(TOP_CELL_GDS) --blocks $(LANE)/final.gds --black-box rx_converter > $(ECO1)/9_gds.log 2>&1

# hand-off views of the changed top, by the release's rules
ECO1_VIEWS := $(call top_views,$(ECO1))

$(eval $(call level_parasitics,$(ECO1),aphid_ssp,$(TOP_LEFS)))
$(eval $(call top_view_rules,$(ECO1)))

.PHONY: eco1-views eco1-check-handoff-views

eco1-views: $(ECO1_VIEWS)

# Pins and outline are kept, so the abstract must be the release's own.
eco1-check-handoff-views: $(ECO1_VIEWS) $(HANDOFF_VIEWS) $(VIEW_CHECKS)/wrapper.sdc
	cmp $(ECO1)/aphid_ssp.lef $(TOP_ABSTRACT) && echo "eco1: the abstract equals release 1.0's"
	$(call check_views,$(ECO1),$(ECO1)/handoff_views)

# hand-off constraints of the changed top, from its sign-off run's parasitics
ECO1_SIGNOFF := $(HANDOFF_SIGNOFF)/aphid_ssp_eco1
ECO1_SDC_OUT := $(HANDOFF_SDC_OUT)/eco1
ECO1_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(ECO1_SDC_OUT)/$(call handoff_name,aphid_ssp,$(mode),$(corner)).sdc))
ECO1_TIMING_FILES := $(patsubst $(ECO1_SDC_OUT)/%.sdc,$(ECO1_SDC_OUT)/timing/%.tsv,$(ECO1_SDC_FILES))

define eco1_handoff_rules
$(ECO1_SDC_OUT)/$(call handoff_name,aphid_ssp,$(1),$(2)).sdc: scripts/handoff_sdc.tcl constraints/aphid_ssp.$(1).sdc FORCE
	@mkdir -p $$(@D)/logs
	@$$(call handoff_session,write,aphid_ssp,$(1),$(2),$$@,$$(@D)/logs/$$(basename $$(@F)).log,,$(ECO1),$(ECO1_SIGNOFF))
	@echo "wrote $$@"

$(ECO1_SDC_OUT)/timing/$(call handoff_name,aphid_ssp,$(1),$(2)).tsv: $(ECO1_SDC_OUT)/$(call handoff_name,aphid_ssp,$(1),$(2)).sdc
	@mkdir -p $$(@D)
	@$$(call handoff_session,time,aphid_ssp,$(1),$(2),$$@,$$(basename $$@).log,$$<,$(ECO1),$(ECO1_SIGNOFF))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco1_handoff_rules,$(mode),$(corner)))))

.PHONY: eco1-handoff-sdc eco1-check-handoff-sdc

eco1-handoff-sdc: $(ECO1_SDC_FILES)

eco1-check-handoff-sdc: $(ECO1_TIMING_FILES)
	python3 scripts/compare_handoff_slack.py --report $(ECO1_SIGNOFF)/report.json \
	    --out $(ECO1_SDC_OUT)/aphid_ssp.slack.rpt $(ECO1_SDC_FILES)

# the project's own checks on the changed top, by the release's rules
ECO1_FLAT_OUT := $(ECO1)/flat_timing
ECO1_CHECK_OUT := $(ECO1)/layout_checks

.PHONY: eco1-flat-timing eco1-check-top-layout eco1-measure-clocks eco1-pin-table eco1-count-sample-registers

eco1-flat-timing: $(ECO1)/final.odb
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO1)/final.v FLAT_TOP_SPEF=$(ECO1)/final.spef FLAT_OUT=$(ECO1_FLAT_OUT)

eco1-check-top-layout: $(ECO1)/final.odb
	$(MAKE) check-top-layout TOP_DEF=$(ECO1)/final.def LAYOUT_CHECK_OUT=$(ECO1_CHECK_OUT)

eco1-measure-clocks: $(ECO1)/final.odb
	$(MAKE) measure-clocks CLOCK_TOP_DB=$(ECO1)/final.odb CLOCK_TOP_NETLIST=$(ECO1)/final.v LAYOUT_CHECK_OUT=$(ECO1_CHECK_OUT)

eco1-pin-table: $(ECO1)/final.odb
	$(MAKE) pin-table PIN_TABLE_DEF=$(ECO1)/final.def PIN_TABLE_OUT=$(ECO1)

eco1-count-sample-registers: $(ECO1)/1_synth.v
	$(MAKE) count-sample-registers COUNT_TOP_NETLIST=$(ECO1)/1_synth.v

# timing of the rerouted nets, for the change's record
$(ECO1)/eco_nets.rpt: $(ECO1)/final.odb eco/eco1/nets.tcl
	$(call place_and_route,eco/eco1/nets.tcl,$(ECO1)/eco_nets.log)
	cat $@

# setup and hold of each mode and corner, release 1.0 against 1.1, from the
# two sign-off runs
.PHONY: eco1-compare-slacks
eco1-compare-slacks:
	python3 scripts/compare_signoff_slacks.py $(HANDOFF_SIGNOFF)/aphid_ssp/report.json $(ECO1_SIGNOFF)/report.json \
	    > $(ECO1)/slack_compare.rpt || { cat $(ECO1)/slack_compare.rpt; exit 1; }
	cat $(ECO1)/slack_compare.rpt
