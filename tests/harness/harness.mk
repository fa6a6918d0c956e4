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
