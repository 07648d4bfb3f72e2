# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Versions enter the stage keys, so a new tool rebuilds every stage it runs.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

export SYNTH_EFFORT

# SIMULATION
SIM ?= poppy
SIM_SEED ?= 1
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --seed $(SIM_SEED)
# Gate-level runs use cell models without timing, so specify blocks are ignored.
GATE_SIM_RUN = $(SIM_RUN) -nospecify

# EQUIVALENCE
EQUIV ?= eqcheck

# LAYOUT HOOKS
# Steps of laypnr's own that the layout stages call at named points (run_hook in flow/setup_corners.tcl).
PNR_HOOKS ?= tools/layout_hooks.tcl
export PNR_HOOKS
