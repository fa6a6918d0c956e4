COMPARE_OUT ?= build/compare
COMPARE_TIMEOUT_S ?= 900

# Release 1.1 is the release commit with the converter-enable patch of its
# ECO applied. The commit that opened release 2.0 folded the same RTL into
# rtl/, which compare-reference checks.
COMPARE_RELEASE := 52a75dc45a83423e7e9e2a6f49355db6c302455d
COMPARE_RELEASE_PATCH := eco/eco1/rtl.patch
COMPARE_FOLDED := eca76ef539c0bb0abe0169ad509d878b948d5522

include tests/harness/harness.mk

COMPARE_REFERENCE := $(COMPARE_OUT)/reference
COMPARE_DESIGN := $(COMPARE_OUT)/design
COMPARE_MUTANT := $(COMPARE_OUT)/mutant

# the two copies of the RTL, with every module renamed
COMPARE_DESIGN_PREFIX := r20_
COMPARE_REFERENCE_PREFIX := r11_

compare_rename = python3 tests/compare/rename_modules.py --root $(1) --prefix $(2) --out $(3) \
    --design lane=$(1)/designs/aphid_lane.json --design top=$(1)/designs/aphid_ssp.json --drop rtl/rx_converter.sv

compare_require_commit = git cat-file -e $(1)^{commit} 2>/dev/null || { \
    echo "compare: commit $(1) ($(2)) is not in this clone's history; a shallow clone lacks it, fetch it with git fetch --unshallow"; \
    exit 1; }

$(COMPARE_REFERENCE)/src/applied:
	@$(call compare_require_commit,$(COMPARE_RELEASE),release 1.1)
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(COMPARE_RELEASE) rtl designs $(COMPARE_RELEASE_PATCH) | tar -x -C $(@D)
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(@D)/$(COMPARE_RELEASE_PATCH)
	touch $@

$(COMPARE_REFERENCE)/renamed/top.f: $(COMPARE_REFERENCE)/src/applied tests/compare/rename_modules.py
	rm -rf $(@D)
	$(call compare_rename,$(COMPARE_REFERENCE)/src,$(COMPARE_REFERENCE_PREFIX),$(@D))

# the design under comparison: this checkout's rtl/, or another checkout's
COMPARE_DESIGN_ROOT ?= .
compare_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(COMPARE_DESIGN_ROOT)/designs/$(1).json)
COMPARE_DESIGN_SOURCES = $(addprefix $(COMPARE_DESIGN_ROOT)/,designs/aphid_lane.json designs/aphid_ssp.json \
    rtl/rx_converter.sv $(call compare_design_files,aphid_lane) $(call compare_design_files,aphid_ssp))

$(COMPARE_DESIGN)/renamed/top.f: $(COMPARE_DESIGN_SOURCES) tests/compare/rename_modules.py
	rm -rf $(@D)
	$(call compare_rename,$(COMPARE_DESIGN_ROOT),$(COMPARE_DESIGN_PREFIX),$(@D))

# The extracted reference must be the RTL that release 2.0 started from.
.PHONY: compare-reference

compare-reference: $(COMPARE_REFERENCE)/src/applied
	@$(call compare_require_commit,$(COMPARE_FOLDED),start of release 2.0)
	rm -rf $(COMPARE_OUT)/folded
	mkdir -p $(COMPARE_OUT)/folded
	git archive $(COMPARE_FOLDED) rtl | tar -x -C $(COMPARE_OUT)/folded
	diff -r $(COMPARE_REFERENCE)/src/rtl $(COMPARE_OUT)/folded/rtl
	@echo "compare-reference: release 1.1 as extracted equals the rtl/ of $(COMPARE_FOLDED)"

# Runs are named LEVEL-TEST or LEVEL-TEST-LANE_ID after the plusargs of the
# design files. sweep is the comparison's own case.
compare_runs = $(shell python3 tests/compare/runs.py designs/$(1).json $(2))
COMPARE_LANE_RUNS := $(call compare_runs,aphid_lane,lane) lane-sweep-0 lane-sweep-3
COMPARE_TOP_RUNS := $(call compare_runs,aphid_ssp,top) top-sweep

# the run lists come from a make function, which cannot stop the build, so
# the targets read the design files again
compare_check_runs = python3 tests/compare/runs.py designs/aphid_lane.json lane > /dev/null && \
    python3 tests/compare/runs.py designs/aphid_ssp.json top > /dev/null

compare_word = $(word $(2),$(subst -, ,$(1)))
compare_plusargs = +test=$(call compare_word,$(1),2) $(if $(call compare_word,$(1),3),+lane_id=$(call compare_word,$(1),3))
compare_bench = $(if $(filter lane-sweep%,$(1)),compare_sweep_lane_tb,$(if $(filter top-sweep%,$(1)),compare_sweep_top_tb,$(if $(filter lane-%,$(1)),aphid_lane_tb,aphid_ssp_tb)))

COMPARE_LANE_BENCHES := tb/aphid_bench_pkg.sv tb/aphid_lane_tb.sv tests/compare/sweep_lane_tb.sv
COMPARE_TOP_BENCHES := tb/aphid_bench_pkg.sv tb/aphid_ssp_tb.sv tests/compare/sweep_top_tb.sv

# files of a comparison run: $(call compare_files_LEVEL,DESIGN_COPY)
compare_files_lane = $(HARNESS_MODELS) tests/compare/compare_pkg.sv -f $(1)/renamed/lane.f \
    -f $(COMPARE_REFERENCE)/renamed/lane.f tests/compare/aphid_lane_compare.sv $(COMPARE_LANE_BENCHES)
compare_files_top = $(HARNESS_MODELS) $(HARNESS_CONVERTER) tests/compare/compare_pkg.sv -f $(1)/renamed/top.f \
    -f $(COMPARE_REFERENCE)/renamed/top.f tests/compare/converter_tap.sv tests/compare/converter_mirror.sv \
    tests/compare/aphid_ssp_compare.sv $(COMPARE_TOP_BENCHES)
compare_level = $(if $(filter lane-%,$(1)),lane,top)

# one run, its log in NAME.log and its exit status in NAME.status:
# $(call compare_run,NAME,DESIGN_COPY,OUT)
define compare_run
	@mkdir -p $(3)
	@$(call harness_require,compare,$(1),$(filter-out -f,$(call compare_files_$(call compare_level,$(1)),$(2))))
	@echo "compare $(1)"
	@timeout $(COMPARE_TIMEOUT_S) $(call simulate_compare,$(call compare_bench,$(1)),$(call compare_files_$(call compare_level,$(1)),$(2)),$(call compare_plusargs,$(1))) \
	    > $(3)/$(1).log 2>&1; \
	echo $$? > $(3)/$(1).status
endef

COMPARE_RUNS := $(COMPARE_LANE_RUNS) $(COMPARE_TOP_RUNS)
COMPARE_STATUS := $(addprefix $(COMPARE_OUT)/runs/,$(addsuffix .status,$(COMPARE_RUNS)))

$(COMPARE_OUT)/runs/%.status: $(COMPARE_DESIGN)/renamed/top.f $(COMPARE_REFERENCE)/renamed/top.f FORCE
	$(call compare_run,$*,$(COMPARE_DESIGN),$(COMPARE_OUT)/runs)

.PHONY: compare-1.1 compare-fault

compare-1.1: compare-reference $(COMPARE_STATUS)
	$(compare_check_runs)
	python3 tests/compare/summary.py --folder $(COMPARE_OUT)/runs --out $(COMPARE_OUT)/summary.txt $(COMPARE_RUNS)

# Planted late enable: a copy of the RTL whose down-converter loads NCO_FREQ
# at the frame mark from a copy one cycle old. A write that commits in the
# cycle before the load is then taken one frame mark later than in release
# 1.1, and a write in any other cycle at the same mark.
$(COMPARE_MUTANT)/src/applied: $(COMPARE_DESIGN_SOURCES) tests/compare/late_enable.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	tar cf - -C $(COMPARE_DESIGN_ROOT) rtl designs | tar xf - -C $(@D)
	patch -p1 --no-backup-if-mismatch -d $(@D) < tests/compare/late_enable.patch
	touch $@

$(COMPARE_MUTANT)/renamed/top.f: $(COMPARE_MUTANT)/src/applied tests/compare/rename_modules.py
	rm -rf $(@D)
	$(call compare_rename,$(COMPARE_MUTANT)/src,$(COMPARE_DESIGN_PREFIX),$(@D))

COMPARE_FAULT_STATUS := $(addprefix $(COMPARE_MUTANT)/runs/,$(addsuffix .status,$(COMPARE_RUNS)))

$(COMPARE_MUTANT)/runs/%.status: $(COMPARE_MUTANT)/renamed/top.f $(COMPARE_REFERENCE)/renamed/top.f FORCE
	$(call compare_run,$*,$(COMPARE_MUTANT),$(COMPARE_MUTANT)/runs)

# the locked benches alone on the mutant, in the same simulator
COMPARE_PLAIN_RUNS := $(filter-out %sweep%,$(COMPARE_RUNS))
COMPARE_PLAIN_STATUS := $(addprefix $(COMPARE_MUTANT)/plain/,$(addsuffix .status,$(COMPARE_PLAIN_RUNS)))

compare_plain_files = $(HARNESS_MODELS) $(if $(filter lane-%,$(1)),,$(HARNESS_CONVERTER)) \
    $(addprefix $(COMPARE_MUTANT)/src/,$(filter-out rtl/rx_converter.sv,$(call compare_design_files,aphid_$(if $(filter lane-%,$(1)),lane,ssp)))) \
    tb/aphid_bench_pkg.sv $(if $(filter lane-%,$(1)),tb/aphid_lane_tb.sv,tb/aphid_ssp_tb.sv)

$(COMPARE_MUTANT)/plain/%.status: $(COMPARE_MUTANT)/src/applied FORCE
	@mkdir -p $(@D)
	@echo "locked bench on the mutant: $*"
	@timeout $(COMPARE_TIMEOUT_S) $(call simulate_compare,$(call compare_bench,$*),$(call compare_plain_files,$*),$(call compare_plusargs,$*)) \
	    > $(@D)/$*.log 2>&1; \
	echo $$? > $@

# The target passes only when the comparison fails with a mismatch on the
# mutant, in the sweeps at both levels, and the verdict of compare-1.1 on
# the same runs is a failure. Whether the locked benches pass on it is
# recorded beside.
compare-fault: $(COMPARE_FAULT_STATUS) $(COMPARE_PLAIN_STATUS)
	$(compare_check_runs)
	python3 tests/compare/summary.py --folder $(COMPARE_MUTANT)/runs --out $(COMPARE_MUTANT)/summary.txt \
	    --mutant --require lane-sweep-0 --require lane-sweep-3 --require top-sweep \
	    --plain $(COMPARE_MUTANT)/plain $(COMPARE_RUNS)
	@if python3 tests/compare/summary.py --folder $(COMPARE_MUTANT)/runs --out $(COMPARE_MUTANT)/verdict.txt \
	        $(COMPARE_RUNS) > /dev/null; then \
	    echo "compare-fault: the runs on the mutant passed as a comparison"; exit 1; \
	fi
	@echo "compare-fault: $$(tail -n 1 $(COMPARE_MUTANT)/verdict.txt)"

# release 1.1 and the copy of rtl/ with the late enable, under the names by
# which the equivalence with release 1.1 takes them
RELEASE_11 := $(COMPARE_REFERENCE)
LATE_ENABLE := $(COMPARE_MUTANT)
