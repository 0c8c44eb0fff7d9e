source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Each session loads one corner. With both corners loaded the port budgets take one
# reference pin for both, so the latencies of the two corners mix.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "path groups: one corner per session, not '$corner'"
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the constraints, because the port budgets take their
# reference pin from the clock arrivals at the registers.
if {[env_var_exists_and_non_empty REPORT_SPEF]} {
  read_spef $::env(REPORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {![env_var_exists_and_non_empty REPORT_SPEF]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CELLS BY KIND
set road_macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
set constant_macros [get_cells -filter "ref_name == fakeram_256x64" *]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set macro_names [lmap cell [concat $road_macros $constant_macros] { get_full_name $cell }]

proc flop_pins {clock kind} {
  set pins {}
  foreach pin [all_registers -clock $clock -$kind] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $::macro_names} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pins that case analysis holds (scan enables in this mode) start and end nothing.
proc held {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc input_pins {cells clock} {
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] == $clock && ![held $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_path {check args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Scan inputs carry no data while scan_en is low, so the chain links form a group
# of their own and the other groups end at D and reset pins only.
set flop_starts {}
set flop_ends {}
set chain_ends {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  dict set flop_starts $clock [flop_pins $clock clock_pins]
  set ends {}
  foreach pin [concat [flop_pins $clock data_pins] [flop_pins $clock async_pins]] {
    if {[held $pin]} {
      continue
    } elseif {[get_property $pin name] eq "SI"} {
      lappend chain_ends $pin
    } else {
      lappend ends $pin
    }
  }
  dict set flop_ends $clock $ends
}
set all_flop_starts [concat {*}[dict values $flop_starts]]
set all_flop_ends [concat {*}[dict values $flop_ends]]
set core_starts [dict get $flop_starts core_clk]
set core_ends [dict get $flop_ends core_clk]
set gate_enables [input_pins $clock_gates 0]

# GROUPS
# Name, startpoints, endpoints and the checks timed. Crossings between unrelated
# clocks and the reset pins have no hold check in the constraints, so only their
# setup is taken. Clock gate enables are a group of their own.
set groups [list \
  core_reg $core_starts $core_ends {max min} \
  core_gate $core_starts $gate_enables {max min} \
  road_to_reg [input_pins $road_macros 1] $core_ends {max min} \
  reg_to_road $core_starts [input_pins $road_macros 0] {max min} \
  constant_to_reg [input_pins $constant_macros 1] $core_ends {max min} \
  reg_to_constant $core_starts [input_pins $constant_macros 0] {max min}]
foreach lane {0 1 2 3} {
  set lane_starts [dict get $flop_starts rx_clk$lane]
  set lane_ends [dict get $flop_ends rx_clk$lane]
  lappend groups \
    lane${lane}_pins [get_ports "lane${lane}_data* lane${lane}_frame"] $lane_ends {max min} \
    lane${lane}_reg $lane_starts $lane_ends {max min} \
    lane${lane}_to_core $lane_starts $core_ends max \
    core_to_lane$lane $core_starts $lane_ends max
}
set ring_starts [dict get $flop_starts ring_clk]
set ring_ends [dict get $flop_ends ring_clk]
lappend groups \
  ring_reg $ring_starts $ring_ends {max min} \
  ring_to_core $ring_starts $core_ends max \
  core_to_ring $core_starts $ring_ends max \
  timing_in [get_ports tim_*] $core_ends {max min} \
  ring_in [get_ports ring_in_*] $ring_ends {max min} \
  reset_in [get_ports rst_*] $all_flop_ends max \
  cand_out $core_starts [get_ports cand_*] {max min} \
  ring_out $ring_starts [get_ports ring_out_*] {max min} \
  scan_in [get_ports scan_in*] $chain_ends {max min} \
  scan_chain $all_flop_starts $chain_ends {max min} \
  scan_out $all_flop_starts [get_ports scan_out*] {max min}

proc pin_name {pin} {
  if {$pin eq ""} {
    return none
  }
  return [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  return [get_name $clock]
}

set report [open $::env(REPORT_DIR)/groups_$corner.rpt.new w]
puts $report "corner $corner"
puts $report "database $::env(REPORT_ODB)"
puts $report "constraints $::env(REPORT_SDC)"
puts $report "parasitics [expr {[env_var_exists_and_non_empty REPORT_SPEF] ? $::env(REPORT_SPEF) : "placement"}]"

# WORST PATH OF EACH GROUP
foreach {name starts ends checks} $groups {
  puts $report "group $name starts [llength $starts] ends [llength $ends]"
  foreach check $checks {
    set worst ""
    if {[llength $starts] && [llength $ends]} {
      set worst [worst_path $check -from $starts -to $ends]
    }
    if {$worst eq ""} {
      puts $report "group $name check $check none"
      continue
    }
    puts $report [format "group %s check %s slack %.2f start %s end %s launch %s capture %s" \
      $name $check [expr {[$worst slack] * 1e12}] \
      [pin_name [get_property $worst startpoint]] [pin_name [get_property $worst endpoint]] \
      [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]]]
  }
}

# WORST PATH OVERALL
# Every timed path belongs to one of the groups, so the worst over the groups must
# equal the worst of the design.
foreach check {max min} {
  set worst [worst_path $check]
  if {$worst eq ""} {
    puts $report "worst check $check none"
    continue
  }
  puts $report [format "worst check %s slack %.2f start %s end %s" $check [expr {[$worst slack] * 1e12}] \
    [pin_name [get_property $worst startpoint]] [pin_name [get_property $worst endpoint]]]
}

# SCAN ENABLE
# scan_en is held low in this mode, so it starts no path. Every pin that it reaches
# must read 0.
set scan_enables [get_fanout -from [get_ports scan_en] -trace_arcs all -endpoints_only]
set low 0
foreach pin $scan_enables {
  if {[sta::pin_sim_logic_value $pin] eq "0"} {
    incr low
  }
}
puts $report "scan_en pins [llength $scan_enables] low $low"

# UNCONSTRAINED ENDPOINTS
# The first ten are named.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set count 0
if {[string trim $unconstrained] ne "" &&
    ![regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
  error "path groups: unread check_setup output: $unconstrained"
}
puts $report "unconstrained endpoints $count"
foreach line [lrange [split [string trim $unconstrained] \n] 1 10] {
  puts $report "unconstrained pin [string trim $line]"
}
puts $report "end"
close $report
file rename -force $::env(REPORT_DIR)/groups_$corner.rpt.new $::env(REPORT_DIR)/groups_$corner.rpt
