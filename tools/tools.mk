# TOOL COMMANDS
SYNTH_EXE    ?= gatesyn
LAYOUT_TOOL  ?= laypnr
OPENROAD_EXE ?= $(shell command -v $(LAYOUT_TOOL))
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

# TOOLS PRESENT
# CI stops at once when one of the installed tools is missing from the machine.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_EXE) $(LAYOUT_TOOL) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
