# Release 2.1: the synthesized netlist that the sign-off's equivalence check
# takes (release 2.0's synthesis with the change's cells) against a fresh
# synthesis of the patched RTL, by the equivalence checker. Include after
# eco/eco2/eco2.mk and tools/equiv.mk.

ECO2_EQUIV := $(ECO2)/equiv_synthesis
ECO2_EQUIV_LIBS = $(STDCELL_SLOW) $(call SRAM_SLOW,$(TOP_MACROS)) views/rx_converter_slow_1p08V_125C.lib
ECO2_EQUIV_WALL_S ?= 1200

.PHONY: eco2-equiv-synthesis eco2-equiv-synthesis-fault

# reference from the edited netlist, with the lane and the converter as boxes
$(ECO2_EQUIV)/ref/aphid_ssp.v: $(ECO2)/synth_edited.v tools/equiv_eco2.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top aphid_ssp $(addprefix --lib ,$(ECO2_EQUIV_LIBS)) --blackbox aphid_lane --blackbox rx_converter \
	    --threads $(EQUIV_THREADS) -o $@ rtl/aphid_lane.sv rtl/rx_converter.sv $< > $(@D)/ref.log 2>&1

# job file and netlist copy: $(call eco2_job,NAME,OPTIONS)
eco2_job = python3 tools/equiv/job.py --netlist $(ECO2)/1_synth.v --copy $(ECO2_EQUIV)/$(1)/aphid_ssp.v \
    --reference $(ECO2_EQUIV)/ref/aphid_ssp.v --job $(ECO2_EQUIV)/$(1).yaml --top aphid_ssp \
    $(addprefix --lib ,$(ECO2_EQUIV_LIBS)) --clock clk --clock ring_clk --setting control_rule=off \
    --threads $(EQUIV_THREADS) --wall $(ECO2_EQUIV_WALL_S) $(2)

# The checker refuses paths through a symbolic link, so it runs in the
# resolved folder. Only its exit 0 is a proof.
eco2_check = mkdir -p $(ECO2_EQUIV)/logs && cd "$$(readlink -f $(ECO2_EQUIV))" && $(EQUIV) --config $(1).yaml > logs/$(1).out 2>&1; \
    status=$$?; grep -h 'Verdict' logs/$(1).out; exit $$status

eco2-equiv-synthesis: $(ECO2_EQUIV)/ref/aphid_ssp.v $(ECO2)/1_synth.v
	$(call eco2_job,fresh,)
	$(call eco2_check,fresh)

# one gate of the fresh synthesis changed: the checker must answer 'not equivalent' (exit 1)
eco2-equiv-synthesis-fault: $(ECO2_EQUIV)/ref/aphid_ssp.v $(ECO2)/1_synth.v
	$(call eco2_job,fault,--change-cell sg13g2_nand2_1=sg13g2_nor2_1)
	($(call eco2_check,fault)); test $$? -eq 1
	@echo "eco2-equiv-synthesis-fault: the changed gate was found, as it must be"
