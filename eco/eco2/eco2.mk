# Release 2.1: the converter's first pair after each rise of en discarded,
# as a metal-only change on the routed release 2.0 top. rtl/, tb/ and
# tests/ stay release 2.0's; the patches here are applied to a copy, which
# the change's synthesis, benches, equivalence and sign-off read.

ECO2 := $(BUILD)/aphid_ssp_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_BASE_FILES := $(shell find rtl tb model tests -type f ! -path '*__pycache__*' | sort)

.PHONY: eco2-sources

eco2-sources: $(ECO2_SRC)/applied

$(ECO2)/sources.md5: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_BASE_FILES),)

$(ECO2_SRC)/applied: $(ECO2)/sources.md5
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	tar cf - --exclude=__pycache__ rtl tb model tests | tar xf - -C $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	touch $@

# synthesis of the patched RTL, as the top's
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(call design_files,aphid_ssp))

$(ECO2)/1_synth.md5: $(ECO2_SRC)/applied $(LANE_VIEWS) FORCE
	$(call stamp,$(ECO2_RTL) constraints/aphid_ssp.func.sdc tools/synth.tcl $(TOP_LIBS) $(TECH_LEF),$(DONT_USE) $(THREADS))

$(ECO2)/1_synth.v: export SYNTH_TOP := aphid_ssp
$(ECO2)/1_synth.v: export SYNTH_RTL = $(ECO2_RTL)
$(ECO2)/1_synth.v: export SYNTH_LIBS = $(TOP_LIBS)
$(ECO2)/1_synth.v: export SYNTH_TECH_LEF = $(TECH_LEF)
$(ECO2)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE)
$(ECO2)/1_synth.v: export SYNTH_BLACKBOXES := aphid_lane rx_converter
$(ECO2)/1_synth.v: export SYNTH_SDC := constraints/aphid_ssp.func.sdc
$(ECO2)/1_synth.v: export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(ECO2)/1_synth.v: export SYNTH_NETLIST := $(ECO2)/1_synth.v
$(ECO2)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(ECO2)/1_synth.v: $(ECO2)/1_synth.md5
	$(call synthesize,$(ECO2)/1_synth.log)
	cat $(ECO2)/synth_counts.rpt

# The change on the routed release 2.0 top: the spare cells' connections
# and the routing of the changed nets as 8_route, then the top's own
# finishing step and GDS.
.PHONY: eco2-layout eco2-gds

eco2-layout: $(ECO2)/final.odb
eco2-gds: $(ECO2)/final.gds

$(eval $(call metal_change,$(ECO2),eco/eco2/layout.tcl,eco.rpt))

# timing and wiring of the touched nets, on release 2.0 and on the change
.PHONY: eco2-nets

eco2-nets: $(ECO2)/nets_base.rpt $(ECO2)/nets_change.rpt

# setup and hold of each mode and corner, release 2.0 against 2.1, from the
# two sign-off runs
.PHONY: eco2-compare-slacks

eco2-compare-slacks:
	python3 scripts/compare_signoff_slacks.py $(HANDOFF_SIGNOFF)/aphid_ssp/report.json $(HANDOFF_SIGNOFF)/aphid_ssp_eco2/report.json \
	    > $(ECO2)/slack_compare.rpt || { cat $(ECO2)/slack_compare.rpt; exit 1; }
	cat $(ECO2)/slack_compare.rpt

# The synthesized netlist of release 2.0 with the change's cells and moved
# inputs, which the sign-off's equivalence check compares with the changed
# layout. A fresh synthesis of the patched RTL redraws the whole top, and
# the sign-off's proof leaves the canceller's threshold product undecided
# against it (release 2.1 run record).
$(ECO2)/synth_edited.v: $(TOP)/1_synth.v $(ECO2)/final.odb $(ECO2)/change_objects.tcl eco/eco2/synth_edit.py
	python3 eco/eco2/synth_edit.py --synth $(TOP)/1_synth.v --final $(ECO2)/final.v \
	    --objects $(ECO2)/change_objects.tcl --out $@

# picture of the change beside the converter: the top's own wiring on
# Metal1 to Metal4, with what the change added (red) and removed (blue)
.PHONY: eco2-picture

eco2-picture: $(TOP)/final.gds $(ECO2)/final.gds
	$(PYTHON_EXE) scripts/change_picture.py --base $(TOP)/final.gds --change $(ECO2)/final.gds \
	    --window "410 680 550 830" --width 1120 --out doc/pictures/aphid_ssp_eco2_change.png
