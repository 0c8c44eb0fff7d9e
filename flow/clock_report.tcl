source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(REPORT_DIR)

# PARASITICS
# Without a SPEF the wires are estimated from placement, clock wires on M5. One set of
# extraction rules serves the kit, so the same SPEF is read for every corner.
set_propagated_clock [all_clocks]
if {![env_var_exists_and_non_empty REPORT_SPEF]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
}

proc write_report {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

# LANE CAPTURE PATHS
# The worst setup and hold path into every flop that a lane pin reaches.
foreach corner {slow fast} {
  set text ""
  foreach lane {0 1 2 3} {
    foreach pin [get_fanout -from [get_ports "lane${lane}_data* lane${lane}_frame"] -endpoints_only] {
      foreach check {max min} {
        append text "capture lane $lane check $check pin [get_full_name $pin]\n"
        with_output_to_variable path {
          report_checks -path_delay $check -to $pin -scenes $corner -format full_clock_expanded -digits 2
        }
        append text $path
      }
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock"]
      append text "slew lane $lane pin [get_full_name $clock_pin]\n"
      with_output_to_variable slew { report_slews -scene $corner -digits 2 $clock_pin }
      append text $slew
    }
  }
  write_report $out/lanes_$corner.rpt $text
}

# CORE CLOCK SINKS
# Arrivals at every register clock pin and every macro clock pin of core_clk. A
# write clock pin has no output arc, so macro pins are taken from the macros.
set macros {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
    lappend macro_names [string map {\\ {}} [$inst getName]]
  }
}
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell ni $macro_names && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks register $pin
  }
}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks macro $pin
    }
  }
}
foreach corner {slow fast} {
  set text ""
  set counts {register 0 macro 0}
  foreach {kind pin} $sinks {
    append text "sink $kind [get_full_name $pin]\n"
    with_output_to_variable arrival { report_arrival -scene $corner -digits 2 $pin }
    append text $arrival
    with_output_to_variable slew { report_slews -scene $corner -digits 2 $pin }
    append text $slew
    dict incr counts $kind
  }
  append text "end [dict get $counts register] registers [dict get $counts macro] macro pins\n"
  write_report $out/core_clk_$corner.rpt $text
}

# SUMMARY
with_output_to_variable text {
  puts "database $::env(REPORT_ODB)"
  puts "parasitics [expr {[env_var_exists_and_non_empty REPORT_SPEF] ? $::env(REPORT_SPEF) : "placement estimates"}]"
  report_parasitic_annotation
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_skew -clocks core_clk -scenes $corner -digits 1
    report_clock_skew -hold -clocks core_clk -scenes $corner -digits 1
    report_clock_latency -clocks core_clk -scenes $corner -digits 1
  }
  foreach corner {slow fast} {
    foreach check {max min} {
      puts "failing $check $corner"
      report_checks -path_delay $check -scenes $corner -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 1
    }
  }
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1
  }
}
write_report $out/summary.rpt $text
