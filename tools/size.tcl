# BORDERS
# The named modules keep their borders, so that their cells can be counted apart. The
# rest of the run is the flow's own synthesis script.
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

source tools/synth.tcl
