source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The grid analysis stopped on zero resistance for M8 and M9 after layer_rc.tcl, so
# the same values are set again here.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01

set out $::env(REPORT_DIR)
set corner typical
set supply 0.7    ;# V at the typical corner

# POWER
# No workload activity is read, so the timer's default activities stand.
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty REPORT_SPEF]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
report_power -corner $corner > $out/ir_power.rpt

# MACRO POWER
# The drop is estimated under two macro loads: the specification's estimate per
# macro alone, and the sum with the energy that the macros' Liberty charges on each
# clock edge, which is the load that sign-off judges.
set block [ord::get_db_block]
set estimate {fakeregfile_64x64 0.0016 fakeram_256x64 0.0024}    ;# W per macro
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $estimate $master]} {
    continue
  }
  set liberty [lindex [sta::instance_power [lindex [get_cells [$inst getName]] 0] [sta::cmd_scene]] 3]
  lappend macros [list [$inst getName] $liberty [dict get $estimate $master]]
}
set loads {specification 0 sum 1}

# BUMPS
# Bumps of half the pitch across lie on a square grid centred on the die, as many as
# fit on it. Each feeds its net at every node of the net's top layer under it, and
# both nets are fed from every site.
set pitch 50.0
set bump_size 25.0
proc grid_sites {low high pitch size} {
  set count [expr {int(floor(($high - $low - $size) / $pitch)) + 1}]
  set first [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2.0}]
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [expr {$first + $index * $pitch}]
  }
  return $sites
}

set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set site_x [grid_sites [expr {[$die xMin] / $micron}] [expr {[$die xMax] / $micron}] $pitch $bump_size]
set site_y [grid_sites [expr {[$die yMin] / $micron}] [expr {[$die yMax] / $micron}] $pitch $bump_size]

set report [open $out/ir.rpt.new w]
puts $report "database $::env(REPORT_ODB)"
puts $report "corner $corner"
puts $report [format "bumps_um %.1f %.1f" $pitch $bump_size]
foreach {name voltage} [list VDD $supply VSS 0.0] {
  set sources [open $out/sources_$name.csv w]
  foreach x $site_x {
    foreach y $site_y {
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $bump_size $voltage]
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $name -voltage $voltage -corner $corner
}

foreach {load with_liberty} $loads {
  set macro_power 0.0
  foreach macro $macros {
    lassign $macro inst liberty estimated
    set power [expr {$estimated + $with_liberty * $liberty}]
    set_pdnsim_inst_power -inst $inst -power $power -corner $corner
    set macro_power [expr {$macro_power + $power}]
  }
  puts $report [format "load %s macro_power_w %.6f" $load $macro_power]
  foreach {name voltage} [list VDD $supply VSS 0.0] {
    set voltages $out/voltages_${load}_$name.csv
    analyze_power_grid -net $name -corner $corner -vsrc $out/sources_$name.csv \
      -voltage_file $voltages -error_file $out/grid_$name.rpt
    puts $report [format "net %s supply_v %.3f sources %d voltages %s" $name $voltage \
      [expr {[llength $site_x] * [llength $site_y]}] $voltages]
  }
}

puts $report "end"
close $report
file rename -force $out/ir.rpt.new $out/ir.rpt
