# AREA-ONLY DIAGNOSTIC
# The flow's synthesis script without its constraints: with no clock, synthesis builds
# for area alone. The netlist only measures what the flow's build spends on timing.
rename read_sdc constraints_not_read
proc read_sdc {args} {
  puts "size_area: constraints left out ($args)"
}

source tools/synth.tcl
