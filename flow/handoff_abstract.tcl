set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the top routes
# no signal across the block.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLIST
# Tap, filler and decap cells have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
