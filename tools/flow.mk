THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy
EQUIV := eqcheck

# synthesis by tools/synth.tcl: $(call synthesize,LOG)
# the script takes its inputs from SYNTH_* in the environment
synthesize = $(SYNTH) --run-record $(1:.log=.run.json) tools/synth.tcl > $(1) 2>&1

# one layout stage: $(call place_and_route,SCRIPT,LOG)
# A constraint that names a missing object is only a warning of the tool, so
# the stage fails on it here: instance (STA-0349), clock (STA-0351), library
# cell (STA-0354), net (STA-0361), pin (STA-0363) and port (STA-0366).
place_and_route = $(PNR) -log $(2) $(1) > /dev/null && ! grep -H -E 'STA-03(49|51|54|61|63|66)' $(2)

# a second session of the router that a layout stage starts for timing of
# its own, at a fixed thread count
export ROUTER_SUBSESSION := laypnr -no_init -no_splash -threads 4 -exit

# signoff's SDC helper lives outside the project
SDC_HELPER_DIR := /opt/signoff
