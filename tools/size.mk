# SIZE REPORT SYNTHESIS
# The synthesis script of the flow, run again with the borders of SYNTH_KEEP_MODULES kept.
SIZE_SCRIPT := tools/size.tcl
SIZE_CMD     = $(SYNTH_EXE) $(SIZE_SCRIPT)
