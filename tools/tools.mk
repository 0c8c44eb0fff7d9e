# TOOL COMMANDS
SYNTH_EXE    ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

# Synthesis takes its inputs from the environment that the synth rule exports.
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_CMD      = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# CLOCK TREE BUILDER
# The layout tool's tree builder trades skew for slack unless -max_skew bounds it.
# 20 ps at the registers leaves room for the macro clock lead within the 80 ps of skew.
CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 20

# The macro clock tree is built after the register tree. Left to itself the builder
# delays it to the register tree's latency to save hold cells, which undoes the lead.
MACRO_CTS_ARGS ?= -no_tree_balance

include tools/eqcheck.mk
