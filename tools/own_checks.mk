SIM ?= poppy

# four-state run of a bench from an all-unknown start: $(call simulate_four_state,TOP,FILES,PLUSARGS)
# The kit's cell and SRAM models run functionally, without their specify blocks. The run exits
# non-zero on $error.
simulate_four_state = $(SIM) sim --top $(1) --seed 1 -nospecify +define+FUNCTIONAL $(2) $(3)

# scan shift of a netlist from an all-unknown start, on at most four threads:
# $(call simulate_scan_shift,TOP,FILES,PLUSARGS)
simulate_scan_shift = $(SIM) sim --top $(1) --seed 1 --threads 4 -nospecify +define+FUNCTIONAL $(2) $(3)

# flat timing of both levels, one corner a session, on at most four threads:
# $(call time_flat,SCRIPT,LOG,TIMEOUT_S)
# As in place_and_route, a constraint that names a missing object fails the run, and so does
# a SPEF that names a net, pin or node that the netlist lacks (STA-1647, 1650, 1654) or that
# was written for another design (STA-9785). The tool only warns of these.
FLAT_TIMER := laypnr -no_init -no_splash -threads 4 -exit
time_flat = { timeout $(3) $(FLAT_TIMER) -log $(2) $(1) > /dev/null; status=$$?; \
    ! grep -H -m 5 -E 'STA-(03(49|51|54|61|63|66)|16(47|50|54)|9785)' $(2) && test $$status -eq 0; }

# layout checks of the top and the clock measurement, one session each, on at most four threads:
# $(call run_layout_script,SCRIPT,LOG)
LAYOUT_SCRIPT_RUNNER := laypnr -no_init -no_splash -threads 4 -exit
run_layout_script = $(LAYOUT_SCRIPT_RUNNER) -log $(2) $(1)

# comparison of two RTL releases in one four-state run, on one thread each:
# $(call simulate_compare,TOP,FILES,PLUSARGS)
COMPARE_THREADS ?= 1
simulate_compare = $(call simulate_four_state,$(1),--threads $(COMPARE_THREADS) --build-threads $(COMPARE_THREADS) $(2),$(3))

# small four-state bench of a few modules, on two threads: $(call simulate_small,TOP,FILES,PLUSARGS)
simulate_small = $(call simulate_four_state,$(1),--threads 2 --build-threads 2 $(2),$(3))

# RTL run of a bench on at most four threads: $(call simulate_rtl,TOP,FILES,PLUSARGS)
simulate_rtl = $(SIM) sim --top $(1) --seed 1 --threads 4 -nospecify +define+FUNCTIONAL $(2) $(3)

# Netlist bench built with a harness of the Verilator interface, which opens and closes the
# activity trace at the window's times: $(call build_window_run,TOP,DIR,FILES)
# The sim command's own activity file can only start at a time and runs to the end of the run,
# and a VPI counter on every net kept the netlist run from ending within 18 minutes, so this
# build runs the window. It runs on one thread. Nets that start with an underscore are traced
# too, because most of the netlist's nets are named so.
build_window_run = $(SIM) verilate --exe --build --timing --trace-saif --trace-underscore -j 4 --prefix Vbench \
    -Mdir $(2) --top $(1) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style $(3)

# power of both levels in one timer session, on at most four threads:
# $(call measure_power,SCRIPT,LOG,TIMEOUT_S)
# As in time_flat, a SPEF that names what the netlist lacks or that was written for another
# design fails the session, which the tool only warns of.
POWER_TIMER := laypnr -no_init -no_splash -threads 4 -exit
measure_power = { timeout $(3) $(POWER_TIMER) -log $(2) $(1) > /dev/null; status=$$?; \
    ! grep -H -m 5 -E 'STA-(03(49|51|54|61|63|66)|16(47|50|54)|9785)' $(2) && test $$status -eq 0; }
