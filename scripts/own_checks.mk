# netlists and views that the sample-path count reads
COUNT_TOP_NETLIST ?= build/aphid_ssp/1_synth.v
COUNT_LANE_NETLIST ?= build/aphid_lane/1_synth.v
COUNT_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# the count that every pin must give, where a change must keep it
COUNT_EXPECT ?=
COUNT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(COUNT_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
    views/rx_converter_slow_1p08V_125C.lib

.PHONY: count-sample-registers

# equal register count from the converter pins to every lane's first register, at most five
count-sample-registers:
	python3 scripts/count_sample_registers.py --top $(COUNT_TOP_NETLIST) --lane $(COUNT_LANE_NETLIST) \
	    $(addprefix --liberty ,$(COUNT_LIBERTY)) --limit 5 $(addprefix --expect ,$(COUNT_EXPECT))
