set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# LIBRARIES AND LAYOUT
# Only this corner's libraries are read. With both corners loaded, a model can take
# the slow corner's times, and the fast RVT XOR and XNOR cells lose an arc.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1

# DERATES
# The top derates the block's arcs as it does its own cells, so the model is written
# without our derates. The extra 5% on the macros is lost there.
unset_timing_derate

# CLOCK TO OUTPUT
# Arrivals at every output, for the check of the written model.
foreach port [all_outputs] {
  puts "arrival [get_full_name $port]"
  report_arrival -digits 2 $port
}

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
