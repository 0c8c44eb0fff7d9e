# SIZE REPORT SYNTHESIS
# The synthesis script of the flow, run again with the borders of SYNTH_KEEP_MODULES kept.
SIZE_SCRIPT := tools/size.tcl
SIZE_CMD     = $(SYNTH_EXE) $(SIZE_SCRIPT)

# AREA-ONLY DIAGNOSTIC
# The same RTL built for area alone, without the constraints, to measure what the flow's
# build spends on timing. Its netlist is read only for its counts.
SIZE_AREA_SCRIPT := tools/size_area.tcl
SIZE_AREA_CMD     = $(SYNTH_EXE) $(SIZE_AREA_SCRIPT)
