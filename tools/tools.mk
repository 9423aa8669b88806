# Command lines of the team's tools

# Synthesis: tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES..
SYNTH := gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>&1)

# Place and route: one stage script a run, with the router's own commands
# wrapped in tools/layout_hooks.tcl
PNR := env LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl laypnr -threads $(NUM_CORES) -no_init -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>&1)

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION)
