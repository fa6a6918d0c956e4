COMPARE_OUT ?= build/compare
COMPARE_TIMEOUT_S ?= 900

# Release 2.1 is its release commit with the settling-pair patch of its
# metal-only change applied. The commit that opened release 3.0 folded the
# same RTL into rtl/, which compare-2.1-reference checks.
COMPARE_RELEASE := 98626295a73940662d5f81b71d92f78e332c6ab9
COMPARE_RELEASE_PATCH := eco/eco2/rtl.patch
COMPARE_FOLDED := b4057a6aa6a430aae711efc7047a160eb5284a9e

include tests/harness/harness.mk

COMPARE_REFERENCE := $(COMPARE_OUT)/reference
COMPARE_DESIGN := $(COMPARE_OUT)/design

# the two copies of the RTL, with every module renamed
COMPARE_DESIGN_PREFIX := r30_
COMPARE_REFERENCE_PREFIX := r21_

# Release 2.1's lane_link and motion stage sit inside wrappers that move
# its lane result and range output by the cycles of the latency table.
COMPARE_WRAPPED := lane_link motion
COMPARE_LATENCY ?= tests/compare/latency.txt

compare_rename = python3 tests/compare/rename_modules.py --root $(1) --prefix $(2) --out $(3) \
    --design lane=$(1)/designs/aphid_lane.json --design top=$(1)/designs/aphid_ssp.json --drop rtl/rx_converter.sv $(4)

compare_require_commit = git cat-file -e $(1)^{commit} 2>/dev/null || { \
    echo "compare: commit $(1) ($(2)) is not in this clone's history; a shallow clone lacks it, fetch it with git fetch --unshallow"; \
    exit 1; }

$(COMPARE_REFERENCE)/src/applied:
	@$(call compare_require_commit,$(COMPARE_RELEASE),release 2.1)
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(COMPARE_RELEASE) rtl designs $(COMPARE_RELEASE_PATCH) | tar -x -C $(@D)
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(@D)/$(COMPARE_RELEASE_PATCH)
	touch $@

$(COMPARE_REFERENCE)/renamed/top.f: $(COMPARE_REFERENCE)/src/applied tests/compare/rename_modules.py
	rm -rf $(@D)
	$(call compare_rename,$(COMPARE_REFERENCE)/src,$(COMPARE_REFERENCE_PREFIX),$(@D),$(addprefix --wrap ,$(COMPARE_WRAPPED)))

# the design under comparison: this checkout's rtl/, or another checkout's
COMPARE_DESIGN_ROOT ?= .
compare_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(COMPARE_DESIGN_ROOT)/designs/$(1).json)
COMPARE_DESIGN_SOURCES = $(addprefix $(COMPARE_DESIGN_ROOT)/,designs/aphid_lane.json designs/aphid_ssp.json \
    rtl/rx_converter.sv $(call compare_design_files,aphid_lane) $(call compare_design_files,aphid_ssp))

$(COMPARE_DESIGN)/renamed/top.f: $(COMPARE_DESIGN_SOURCES) tests/compare/rename_modules.py
	rm -rf $(@D)
	$(call compare_rename,$(COMPARE_DESIGN_ROOT),$(COMPARE_DESIGN_PREFIX),$(@D))

# The extracted reference must be the RTL that release 3.0 started from.
.PHONY: compare-2.1-reference

compare-2.1-reference: $(COMPARE_REFERENCE)/src/applied
	@$(call compare_require_commit,$(COMPARE_FOLDED),start of release 3.0)
	rm -rf $(COMPARE_OUT)/folded
	mkdir -p $(COMPARE_OUT)/folded
	git archive $(COMPARE_FOLDED) rtl | tar -x -C $(COMPARE_OUT)/folded
	diff -r $(COMPARE_REFERENCE)/src/rtl $(COMPARE_OUT)/folded/rtl
	@echo "compare-2.1-reference: release 2.1 as extracted equals the rtl/ of $(COMPARE_FOLDED)"

# Runs are named LEVEL-TEST or LEVEL-TEST-LANE_ID after the plusargs of the
# design files. The sweeps and edges are the comparison's own cases.
compare_runs = $(shell python3 tests/compare/runs.py designs/$(1).json $(2))
COMPARE_LANE_RUNS := $(call compare_runs,aphid_lane,lane) lane-sweep-0 lane-sweep-3
COMPARE_TOP_RUNS := $(call compare_runs,aphid_ssp,top) top-sweep top-edges

# the run lists come from a make function, which cannot stop the build, so
# the targets read the design files again
compare_check_runs = python3 tests/compare/runs.py designs/aphid_lane.json lane > /dev/null && \
    python3 tests/compare/runs.py designs/aphid_ssp.json top > /dev/null

# every run at its level's clk period in the design files
compare_period = $(shell python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0])' \
    designs/$(1).json)
COMPARE_PERIOD_lane := $(call compare_period,aphid_lane)
COMPARE_PERIOD_top := $(call compare_period,aphid_ssp)
COMPARE_PERIODS := --period aphid_lane=$(COMPARE_PERIOD_lane) --period aphid_ssp=$(COMPARE_PERIOD_top)

compare_word = $(word $(2),$(subst -, ,$(1)))
compare_level = $(if $(filter lane-%,$(1)),lane,top)
compare_plusargs = +test=$(call compare_word,$(1),2) $(if $(call compare_word,$(1),3),+lane_id=$(call compare_word,$(1),3)) \
    +period_ns=$(COMPARE_PERIOD_$(call compare_level,$(1)))
compare_bench = $(if $(filter lane-sweep%,$(1)),compare_sweep_lane_tb,$(if $(filter top-sweep% top-edges%,$(1)),compare_sweep_top_tb,$(if $(filter lane-%,$(1)),aphid_lane_tb,aphid_ssp_tb)))

COMPARE_LANE_BENCHES := tb/aphid_bench_pkg.sv tb/aphid_lane_tb.sv tests/compare/sweep_lane_tb.sv
COMPARE_TOP_BENCHES := tb/aphid_bench_pkg.sv tb/aphid_ssp_tb.sv tests/compare/sweep_top_tb.sv

# files of a comparison run: $(call compare_files_LEVEL,DESIGN_COPY)
compare_files_lane = $(HARNESS_MODELS) tests/compare/compare_pkg.sv -f $(1)/renamed/lane.f \
    -f $(COMPARE_REFERENCE)/renamed/lane.f tests/compare/aligned_lane_link.sv tests/compare/aphid_lane_compare.sv \
    $(COMPARE_LANE_BENCHES)
compare_files_top = $(HARNESS_MODELS) $(HARNESS_CONVERTER) tests/compare/compare_pkg.sv -f $(1)/renamed/top.f \
    -f $(COMPARE_REFERENCE)/renamed/top.f tests/compare/aligned_lane_link.sv tests/compare/aligned_motion.sv \
    tests/compare/converter_tap.sv tests/compare/converter_mirror.sv tests/compare/aphid_ssp_compare.sv \
    $(COMPARE_TOP_BENCHES)

# one run, its log in NAME.log and its exit status in NAME.status:
# $(call compare_run,NAME,DESIGN_COPY,OUT,LATENCY_TABLE)
define compare_run
	@mkdir -p $(3)
	@$(call harness_require,compare,$(1),$(4) $(filter-out -f,$(call compare_files_$(call compare_level,$(1)),$(2))))
	@echo "compare $(1) ($(2), $(4))"
	@latency=$$(python3 tests/compare/latency.py $(4)) || exit 1; \
	timeout $(COMPARE_TIMEOUT_S) $(call simulate_compare,$(call compare_bench,$(1)),$(call compare_files_$(call compare_level,$(1)),$(2)),$(call compare_plusargs,$(1)) $$latency) \
	    > $(3)/$(1).log 2>&1; \
	echo $$? > $(3)/$(1).status
endef

COMPARE_RUNS := $(COMPARE_LANE_RUNS) $(COMPARE_TOP_RUNS)
COMPARE_STATUS := $(addprefix $(COMPARE_OUT)/runs/,$(addsuffix .status,$(COMPARE_RUNS)))

$(COMPARE_OUT)/runs/%.status: $(COMPARE_DESIGN)/renamed/top.f $(COMPARE_REFERENCE)/renamed/top.f bench-cases FORCE
	$(call compare_run,$*,$(COMPARE_DESIGN),$(@D),$(COMPARE_LATENCY))

# Every case of both locked benches and the own cases, on this checkout's
# rtl/ against release 2.1 at the design's period. Ring, scan and converter
# pins and the lane's ports are compared at both clock edges, pings and range
# words by transfer, in release 2.1's cycles throughout while the latency
# table moves no range word.
.PHONY: compare-2.1

compare-2.1: compare-2.1-reference $(COMPARE_STATUS)
	$(compare_check_runs)
	python3 tests/compare/summary.py --folder $(COMPARE_OUT)/runs --out $(COMPARE_OUT)/summary.txt $(COMPARE_PERIODS) \
	    $(COMPARE_RUNS)

# Copies of this checkout's rtl/ with a patch of tests/compare applied:
# $(call compare_copy,NAME), into $(COMPARE_OUT)/NAME
define compare_copy

$(COMPARE_OUT)/$(1)/src/applied: $(COMPARE_DESIGN_SOURCES) tests/compare/$(1).patch
	rm -rf $$(@D)
	mkdir -p $$(@D)
	tar cf - -C $(COMPARE_DESIGN_ROOT) rtl designs | tar xf - -C $$(@D)
	patch -p1 --no-backup-if-mismatch -d $$(@D) < tests/compare/$(1).patch
	touch $$@

$(COMPARE_OUT)/$(1)/renamed/top.f: $(COMPARE_OUT)/$(1)/src/applied tests/compare/rename_modules.py
	rm -rf $$(@D)
	$$(call compare_rename,$(COMPARE_OUT)/$(1)/src,$(COMPARE_DESIGN_PREFIX),$$(@D))

endef

$(eval $(call compare_copy,moved_streams))
$(eval $(call compare_copy,late_stamp))
$(eval $(call compare_copy,late_ready))
$(eval $(call compare_copy,stall_slip))

# Runs of a copy with a latency table into a folder of their own:
# $(call compare_copy_runs,NAME,FOLDER,LATENCY_TABLE)
define compare_copy_runs

$(COMPARE_OUT)/$(1)/$(2)/%.status: $(COMPARE_OUT)/$(1)/renamed/top.f $(COMPARE_REFERENCE)/renamed/top.f $(3) bench-cases FORCE
	$$(call compare_run,$$*,$(COMPARE_OUT)/$(1),$$(@D),$(3))

endef

compare_copy_status = $(addprefix $(COMPARE_OUT)/$(1)/$(2)/,$(addsuffix .status,$(3)))

# A copy that moves both streams on purpose: moved_streams.patch sets the
# lane's own result one cycle later and adds a range output stage with a
# spare entry. With moved_streams.latency.txt every comparison must pass.
# The locked lane bench checks the result's latency itself, so the benches'
# own verdicts are only recorded.
$(eval $(call compare_copy_runs,moved_streams,runs,tests/compare/moved_streams.latency.txt))

.PHONY: compare-2.1-latency

compare-2.1-latency: $(call compare_copy_status,moved_streams,runs,$(COMPARE_RUNS))
	$(compare_check_runs)
	python3 tests/compare/summary.py --folder $(COMPARE_OUT)/moved_streams/runs \
	    --out $(COMPARE_OUT)/moved_streams/summary.txt --comparison-only $(COMPARE_PERIODS) $(COMPARE_RUNS)

# Planted one-cycle errors in the aligned streams: the same copy against
# tables that move one stream a cycle too far. In the lane's sweeps the first
# mismatch must be on a result chain, and in the top's own cases a range word
# that the design sends before release 2.1 while the range is timed.
COMPARE_RESULT_OFF_RUNS := lane-sweep-0 lane-sweep-3 top-sweep top-edges
COMPARE_EARLY := range transfer [0-9]+ at cycle [0-9]+ in rtl only
COMPARE_RESULT_OFF_REQUIRED := --require 'lane-sweep-0=res[ew]_out_' --require 'lane-sweep-3=res[ew]_out_' \
    --require 'top-sweep=$(COMPARE_EARLY)' --require 'top-edges=$(COMPARE_EARLY)'
COMPARE_RANGE_OFF_RUNS := top-sweep top-edges
COMPARE_RANGE_OFF_REQUIRED := --require 'top-sweep=$(COMPARE_EARLY)' --require 'top-edges=$(COMPARE_EARLY)'

$(eval $(call compare_copy_runs,moved_streams,result_off,tests/compare/moved_streams.result_off.txt))
$(eval $(call compare_copy_runs,moved_streams,range_off,tests/compare/moved_streams.range_off.txt))

# A ping stamped one frame late: late_stamp.patch gives a ping taken in the
# last cycle of a canceller frame the next frame, as a register after the
# ping port would without its correction. The frame-edge case must catch it
# at a range word; the other runs and the locked benches alone on the copy
# are recorded beside.
$(eval $(call compare_copy_runs,late_stamp,runs,$(COMPARE_LATENCY)))

COMPARE_PLAIN_RUNS := $(filter-out top-sweep top-edges,$(COMPARE_TOP_RUNS))

compare_plain_files = $(HARNESS_MODELS) $(HARNESS_CONVERTER) \
    $(addprefix $(COMPARE_OUT)/late_stamp/src/,$(filter-out rtl/rx_converter.sv,$(call compare_design_files,aphid_ssp))) \
    tb/aphid_bench_pkg.sv tb/aphid_ssp_tb.sv

$(COMPARE_OUT)/late_stamp/plain/%.status: $(COMPARE_OUT)/late_stamp/src/applied bench-cases FORCE
	@mkdir -p $(@D)
	@echo "locked bench on the late stamp: $*"
	@timeout $(COMPARE_TIMEOUT_S) $(call simulate_compare,aphid_ssp_tb,$(compare_plain_files),$(call compare_plusargs,$*)) \
	    > $(@D)/$*.log 2>&1; \
	echo $$? > $@

# Each fault target passes only when the required runs fail the comparison
# with the expected first mismatch, and the same runs fail as a comparison.
# $(call compare_fault_verdict,FOLDER,RUNS,REQUIRED,NAME,OPTIONS)
define compare_fault_verdict
	python3 tests/compare/summary.py --folder $(1) --out $(1)/fault.txt --fault $(3) $(5) $(2)
	@if python3 tests/compare/summary.py --folder $(1) --out $(1)/verdict.txt --comparison-only $(2) > /dev/null; then \
	    echo "$(4): the runs passed as a comparison"; exit 1; \
	fi
	@echo "$(4): $$(tail -n 1 $(1)/fault.txt)"
endef

# Transfers in other cycles, with order and data kept: late_ready.patch
# raises ping_ready only after a cycle of ping_valid, so every ping is taken
# a cycle late, and stall_slip.patch withholds the sender's credit for a
# cycle after each stalled cycle of the range output. Cases that offer pings
# away from the frame edges, and cases that stall the range, must each fail
# first at a transfer that release 2.1 makes in a cycle where the design
# makes none.
$(eval $(call compare_copy_runs,late_ready,runs,$(COMPARE_LATENCY)))
$(eval $(call compare_copy_runs,stall_slip,runs,$(COMPARE_LATENCY)))

COMPARE_LATE_READY_RUNS := top-workload top-targets
COMPARE_STALL_SLIP_RUNS := top-motion top-reset_clk top-reset_both
compare_late = --require '$(1)=$(2) transfer [0-9]+ at cycle [0-9]+ in release 2.1 only'

.PHONY: compare-2.1-fault compare-2.1-fault-latency compare-2.1-fault-stamp compare-2.1-fault-cycles

compare-2.1-fault: compare-2.1-fault-latency compare-2.1-fault-stamp compare-2.1-fault-cycles

compare-2.1-fault-latency: $(call compare_copy_status,moved_streams,result_off,$(COMPARE_RESULT_OFF_RUNS)) \
                           $(call compare_copy_status,moved_streams,range_off,$(COMPARE_RANGE_OFF_RUNS))
	$(call compare_fault_verdict,$(COMPARE_OUT)/moved_streams/result_off,$(COMPARE_RESULT_OFF_RUNS),\
	    $(COMPARE_RESULT_OFF_REQUIRED),$@ lane_result)
	$(call compare_fault_verdict,$(COMPARE_OUT)/moved_streams/range_off,$(COMPARE_RANGE_OFF_RUNS),\
	    $(COMPARE_RANGE_OFF_REQUIRED),$@ range)

compare-2.1-fault-stamp: $(call compare_copy_status,late_stamp,runs,$(COMPARE_TOP_RUNS)) \
                         $(addprefix $(COMPARE_OUT)/late_stamp/plain/,$(addsuffix .status,$(COMPARE_PLAIN_RUNS)))
	$(compare_check_runs)
	$(call compare_fault_verdict,$(COMPARE_OUT)/late_stamp/runs,$(COMPARE_TOP_RUNS),\
	    --require 'top-edges=range transfer [0-9]+: rtl',$@,--plain $(COMPARE_OUT)/late_stamp/plain)

compare-2.1-fault-cycles: $(call compare_copy_status,late_ready,runs,$(COMPARE_LATE_READY_RUNS)) \
                          $(call compare_copy_status,stall_slip,runs,$(COMPARE_STALL_SLIP_RUNS))
	$(call compare_fault_verdict,$(COMPARE_OUT)/late_ready/runs,$(COMPARE_LATE_READY_RUNS),\
	    $(foreach run,$(COMPARE_LATE_READY_RUNS),$(call compare_late,$(run),ping)),$@ ping)
	$(call compare_fault_verdict,$(COMPARE_OUT)/stall_slip/runs,$(COMPARE_STALL_SLIP_RUNS),\
	    $(foreach run,$(COMPARE_STALL_SLIP_RUNS),$(call compare_late,$(run),range)),$@ range)

# Release 1.1 and the copy of rtl/ with its late enable, for the
# equivalence with release 1.1 (tools/equiv_release.mk).
RELEASE_11 := $(COMPARE_OUT)/release_1.1
RELEASE_11_COMMIT := 52a75dc45a83423e7e9e2a6f49355db6c302455d
RELEASE_11_PATCH := eco/eco1/rtl.patch
LATE_ENABLE := $(COMPARE_OUT)/late_enable

$(RELEASE_11)/src/applied:
	@$(call compare_require_commit,$(RELEASE_11_COMMIT),release 1.1)
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_11_COMMIT) rtl designs $(RELEASE_11_PATCH) | tar -x -C $(@D)
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(@D)/$(RELEASE_11_PATCH)
	touch $@

# The down-converter loads NCO_FREQ at the frame mark from a copy one cycle
# old, so a write that commits in the cycle before the load is taken one
# frame mark late.
$(LATE_ENABLE)/src/applied: $(COMPARE_DESIGN_SOURCES) tests/compare/late_enable.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	tar cf - -C $(COMPARE_DESIGN_ROOT) rtl designs | tar xf - -C $(@D)
	patch -p1 --no-backup-if-mismatch -d $(@D) < tests/compare/late_enable.patch
	touch $@
