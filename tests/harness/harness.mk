# kit models of the cells and SRAMs
HARNESS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
HARNESS_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HARNESS_MODELS := $(HARNESS_CELLS)/sg13g2_udp.v $(HARNESS_CELLS)/sg13g2_stdcell.v \
    $(HARNESS_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(HARNESS_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(HARNESS_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(HARNESS_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(HARNESS_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# converter model of the top
HARNESS_CONVERTER := tb/rx_converter_feed_pkg.sv tb/rx_converter_model.sv

# stops at the first missing input: $(call harness_require,CHECK,NAME,FILES)
harness_require = for file in $(3); do \
    test -f $$file || { echo "$(1) $(2): $$file is missing"; exit 1; }; \
    done

# A run passes only when the simulator exits 0 within the time limit and the bench has printed
# its pass line. The shell variable status holds the exit status:
# $(call harness_verdict,CHECK,NAME,LOG)
harness_verdict = if [ $$status -ne 0 ] || ! grep -q '^$(1) [a-z_]*: PASS$$' $(3); then \
    tail -n 30 $(3); \
    echo "$(1) $(2): FAIL (exit $$status), log in $(3)"; exit 1; \
    fi; \
    grep -h '^$(1)' $(3)

# the top's RTL from a folder, with the converter's model in place of its empty module:
# $(call top_rtl_files,RTL_DIR)
top_rtl_files = $(HARNESS_MODELS) $(HARNESS_CONVERTER) \
    $(patsubst rtl/%,$(1)/%,$(filter-out rtl/rx_converter.sv,$(call design_files,aphid_ssp)))

# An own bench of the top's RTL at each clock period, its log in OUT/rtl_PERIOD.log:
# $(call top_rtl_bench,CHECK,TOP,BENCH,OUT,PERIODS,TIMEOUT_S)
define top_rtl_bench
	@mkdir -p $(4)
	@$(call harness_require,$(1),rtl,$(call top_rtl_files,rtl) $(3))
	@for period in $(5); do \
	    log=$(4)/rtl_$$period.log; \
	    timeout $(6) $(call simulate_small,$(2),$(call top_rtl_files,rtl) $(3),+period_ns=$$period) > $$log 2>&1; \
	    status=$$?; \
	    $(call harness_verdict,$(1),$$period,$$log); \
	done
endef

# The same bench on a copy of rtl/ with a patch that brings back a fault, at 8.695 ns. It must
# fail, and its log must hold the pattern that names the fault:
# $(call top_rtl_bench_fault,CHECK,TOP,BENCH,OUT,PATCH,TIMEOUT_S,PATTERN,FAULT)
define top_rtl_bench_fault
	@rm -rf $(4); mkdir -p $(4)
	@cp -r rtl $(4)/rtl
	@patch -s -p1 --no-backup-if-mismatch -d $(4) < $(5) || { echo "$(1)-fault: the patch does not apply"; exit 1; }
	@timeout $(6) $(call simulate_small,$(2),$(call top_rtl_files,$(4)/rtl) $(3),+period_ns=8.695) \
	    > $(4)/run.log 2>&1; \
	status=$$?; \
	grep -h -m 4 -E '$(7)' $(4)/run.log; \
	if [ $$status -eq 0 ] || grep -q '^$(1) aphid_ssp: PASS$$' $(4)/run.log; then \
	    echo "$(1)-fault: the $(8) passed"; exit 1; \
	fi; \
	if ! grep -q -E '$(7)' $(4)/run.log; then \
	    tail -n 20 $(4)/run.log; echo "$(1)-fault: the run failed, but not on the $(8)"; exit 1; \
	fi; \
	echo "$(1)-fault: the $(8) was found"
endef
