proc env_list {name} {
  if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
  return $::env($name)
}

set top [env_list SYNTH_TOP]
set out_dir [env_list SYNTH_OUT_DIR]
file mkdir $out_dir

# LIBRARIES
# Standard cells first, so that picoseconds are the time unit, then the macros.
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [env_list SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [env_list SYNTH_DONT_USE]

# SOURCES
read_rtl -top $top -ignore_assertions {*}[env_list SYNTH_RTL]

# REGISTERS
# Registers keep their names and polarity, so that the rtl check and the equivalence
# check pair them with the source. Constant registers go and equal ones are joined,
# which both checks follow.
set_design_rules -same_polarity
set_thread_count [env_list SYNTH_THREADS]

# CONSTRAINTS
# The clock gates of the wrappers are instantiated cells and stay as written.
read_sdc -read_dir /opt/signoff [env_list SYNTH_SDC]
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# STAGES
# High effort also builds at medium effort and keeps the better netlist. The inner
# stages guide the equivalence check and leave the netlist as it is.
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -effort high -stages $::env(SYNTH_STAGES)
} else {
  synthesize -effort high
}
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# CELL COUNTS
# Buffers and tie cells are counted apart, as sign-off counts logic without them.
set counts [dict create total 0 buffers 0 ties 0 macros 0 flops 0 clock_gates 0 inverters 0 \
              L 0 R 0 SL 0 cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {^TIE(HI|LO)} $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[regexp {^ICG} $master]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  }
}
set total [dict get $counts total]
dict set counts logic [expr {$total - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out_dir/cell_counts.rpt w]
foreach key {logic total buffers ties inverters flops clock_gates macros L R SL} {
  puts $report [format "%-12s %8d" $key [dict get $counts $key]]
}
foreach key {cell_area macro_area} {
  puts $report [format "%-12s %10.2f" $key [dict get $counts $key]]
}
puts $report [format "%-12s %8.2f" slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]]
close $report
