ifeq ($(COMPARE_REFERENCE),)
$(error tools/equiv_release.mk needs the comparison's variables: include it after tests/compare/compare.mk)
endif

# Equivalence of the RTL with release 1.1, at both levels. The golden is the
# reference written from rtl/, the candidate the synthesis of release 1.1.
# The top is checked with its lanes and the converter as boxes, since the
# lane level checks the lane. Registers are paired one to one while both
# RTLs hold the same registers; once the RTL has registers that differ by
# design, listed with their reasons, the checker pairs the rest itself.
EQUIV_RELEASE := $(COMPARE_OUT)/equiv
EQUIV_RELEASE_THREADS ?= 2
EQUIV_RELEASE_WALL_S ?= 900
EQUIV_RELEASE_BY_DESIGN := tests/compare/registers_by_design.txt

EQUIV_RELEASE_LANE_LIBS = $(STDCELL_SLOW) $(call SRAM_SLOW,$(LANE_MACROS))
EQUIV_RELEASE_TOP_LIBS = $(STDCELL_SLOW) $(call SRAM_SLOW,$(TOP_MACROS)) views/rx_converter_slow_1p08V_125C.lib
EQUIV_RELEASE_TOP_BOXES := aphid_lane rx_converter

# RTL files of a level as a checkout's design file lists them: $(call release_rtl,ROOT,LEVEL)
release_rtl = $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/designs/" + sys.argv[2] + ".json"))["files"]))' $(1) $(2))

# reference of a level: $(call release_reference,ROOT,LEVEL,LIBS,BOXES,OUT)
release_reference = mkdir -p $(dir $(5)) && $(SYNTH) ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
    --threads $(EQUIV_RELEASE_THREADS) --findings $(5:.v=.findings) -o $(5) $(call release_rtl,$(1),$(2)) > $(5:.v=.log) 2>&1

# $(call release_level,LEVEL,LIBS,BOXES,SDC)
define release_level

$(EQUIV_RELEASE)/$(1)/design/$(1).v: $(COMPARE_DESIGN_SOURCES)
	$$(call release_reference,$(COMPARE_DESIGN_ROOT),$(1),$(2),$(3),$$@)

$(EQUIV_RELEASE)/$(1)/release_rtl/$(1).v: $(COMPARE_REFERENCE)/src/applied
	$$(call release_reference,$(COMPARE_REFERENCE)/src,$(1),$(2),$(3),$$@)

$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_TOP := $(1)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_RTL = $$(call release_rtl,$(COMPARE_REFERENCE)/src,$(1))
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_LIBS = $(2)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_TECH_LEF = $(TECH_LEF)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_BLACKBOXES := $(3)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_SDC := $(4)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_NETLIST := $(EQUIV_RELEASE)/$(1)/release/1_synth.v
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: export SYNTH_THREADS = $(EQUIV_RELEASE_THREADS)
$(EQUIV_RELEASE)/$(1)/release/1_synth.v: $(COMPARE_REFERENCE)/src/applied tools/synth.tcl
	mkdir -p $$(@D)
	$$(call synthesize,$$(@D)/1_synth.log)
	cat $$(@D)/synth_counts.rpt

endef

$(eval $(call release_level,aphid_lane,$(EQUIV_RELEASE_LANE_LIBS),,constraints/aphid_lane.func.sdc))
$(eval $(call release_level,aphid_ssp,$(EQUIV_RELEASE_TOP_LIBS),$(EQUIV_RELEASE_TOP_BOXES),constraints/aphid_ssp.func.sdc))

# register pairing, then the proof: $(call release_check,FOLDER,LEVEL,LIBS,CLOCKS,SETTINGS,DESIGN_REFERENCE)
release_job = python3 tools/equiv/job.py --netlist $(EQUIV_RELEASE)/$(2)/release/1_synth.v --copy $(1)/netlist/$(2).v \
    --reference $(6) --job $(1)/$(7).yaml --top $(2) $(addprefix --lib ,$(3)) $(addprefix --clock ,$(4)) \
    --threads $(EQUIV_RELEASE_THREADS) --wall $(EQUIV_RELEASE_WALL_S) $(5) $(8)

define release_check
	python3 tools/equiv/registers.py --design $(6) --release $(EQUIV_RELEASE)/$(2)/release_rtl/$(2).v \
	    --by-design $(EQUIV_RELEASE_BY_DESIGN) --level $(2) --pairing $(1)/pairing --out $(1)/registers.txt; \
	    echo $$? > $(1)/registers.status
	$(call release_job,$(1),$(2),$(3),$(4),$(5),$(6),paired,--setting registers=paired)
	$(call release_job,$(1),$(2),$(3),$(4),$(5),$(6),free,--setting registers=free --setting clock_gates=as_enables)
	tools/equiv/prove.sh $(1); echo $$? > $(1)/proof.status
endef

.PHONY: equiv-1.1 equiv-1.1-lane equiv-1.1-top equiv-1.1-fault

equiv-1.1: equiv-1.1-lane equiv-1.1-top

equiv-1.1-lane: $(EQUIV_RELEASE)/aphid_lane/design/aphid_lane.v $(EQUIV_RELEASE)/aphid_lane/release_rtl/aphid_lane.v \
                $(EQUIV_RELEASE)/aphid_lane/release/1_synth.v
	$(call release_check,$(EQUIV_RELEASE)/aphid_lane,aphid_lane,$(EQUIV_RELEASE_LANE_LIBS),clk,,$<)
	@test $$(cat $(EQUIV_RELEASE)/aphid_lane/registers.status) -eq 0 && test $$(cat $(EQUIV_RELEASE)/aphid_lane/proof.status) -eq 0 \
	    || { echo "equiv-1.1 aphid_lane: FAIL, see $(EQUIV_RELEASE)/aphid_lane/registers.txt and proof.txt"; exit 1; }
	@echo "equiv-1.1 aphid_lane: PASS"

equiv-1.1-top: $(EQUIV_RELEASE)/aphid_ssp/design/aphid_ssp.v $(EQUIV_RELEASE)/aphid_ssp/release_rtl/aphid_ssp.v \
               $(EQUIV_RELEASE)/aphid_ssp/release/1_synth.v
	$(call release_check,$(EQUIV_RELEASE)/aphid_ssp,aphid_ssp,$(EQUIV_RELEASE_TOP_LIBS),clk ring_clk,--setting control_rule=off,$<)
	@test $$(cat $(EQUIV_RELEASE)/aphid_ssp/registers.status) -eq 0 && test $$(cat $(EQUIV_RELEASE)/aphid_ssp/proof.status) -eq 0 \
	    || { echo "equiv-1.1 aphid_ssp: FAIL, see $(EQUIV_RELEASE)/aphid_ssp/registers.txt and proof.txt"; exit 1; }
	@echo "equiv-1.1 aphid_ssp: PASS"

# The lane of the planted late enable against release 1.1: its added
# register is listed nowhere, and the checker must answer not equivalent
# (exit 1), not merely give no answer.
EQUIV_RELEASE_FAULT := $(EQUIV_RELEASE)/fault/aphid_lane

$(EQUIV_RELEASE_FAULT)/design/aphid_lane.v: $(COMPARE_MUTANT)/src/applied
	$(call release_reference,$(COMPARE_MUTANT)/src,aphid_lane,$(EQUIV_RELEASE_LANE_LIBS),,$@)

equiv-1.1-fault: $(EQUIV_RELEASE_FAULT)/design/aphid_lane.v $(EQUIV_RELEASE)/aphid_lane/release_rtl/aphid_lane.v \
                 $(EQUIV_RELEASE)/aphid_lane/release/1_synth.v
	$(call release_check,$(EQUIV_RELEASE_FAULT),aphid_lane,$(EQUIV_RELEASE_LANE_LIBS),clk,,$<)
	@test $$(cat $(EQUIV_RELEASE_FAULT)/registers.status) -ne 0 \
	    || { echo "equiv-1.1-fault: the mutant's added register was not reported"; exit 1; }
	@test $$(cat $(EQUIV_RELEASE_FAULT)/proof.status) -eq 1 \
	    || { echo "equiv-1.1-fault: the checker did not answer not equivalent (exit $$(cat $(EQUIV_RELEASE_FAULT)/proof.status))"; exit 1; }
	@echo "equiv-1.1-fault: the late enable was found, as it must be"
