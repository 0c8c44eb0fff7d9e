# TOOL COMMANDS
SYNTH_EXE    ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

# Synthesis takes its inputs from the environment that the synth rule exports.
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_CMD      = $(SYNTH_EXE) $(SYNTH_SCRIPT)

include tools/eqcheck.mk
