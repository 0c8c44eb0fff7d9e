set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Mean of the early and late arrival of the rising edge of core_clk at a pin, at SS,
# or nothing where that edge does not arrive upright.
proc core_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc location_of {inst} {
  set box [$inst getBBox]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

set core_net [$block findNet [get_full_name [get_nets -of_objects [get_ports core_clk]]]]

# MACRO CLOCK TREE
# The 36 gates get a small tree of their own under one root buffer, so that the
# macro clock pins are balanced among themselves, and the root is hung on core_clk
# so that the macro clock pins come MACRO_CLOCK_LEAD ahead of the mean of the
# registers that drive the macro inputs.
set lead $::env(MACRO_CLOCK_LEAD)
set gate_pins {}
set macro_pins {}
set register_pins {}
foreach gate $::macro_clock_gates {
  set inst [$block findInst $gate]
  lappend gate_pins [get_pins "$gate/CLK"]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro_pin $load
    }
  }
  set macro [[$macro_pin getInst] getName]
  set clock_name [[$macro_pin getMTerm] getName]
  lappend macro_pins [get_pins "$macro/$clock_name"]

  # Inputs of the port that the pin clocks: rclk takes r*, wclk w*, clk all.
  regexp {^(.*)clk$} $clock_name -> prefix
  set inputs {}
  foreach iterm [[$macro_pin getInst] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne $clock_name && [string match "${prefix}*" $name] && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins "$macro/$name"]
    }
  }
  set found 0
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[core_arrival $pin] ne ""} {
      lappend register_pins $pin
      incr found
    }
  }
  if {!$found} {
    utl::error FLW 965 "No register drives the inputs of $macro/$clock_name."
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [core_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# The gates join the core_clk root net only until the new root buffer takes them.
foreach gate $::macro_clock_gates {
  [[$block findInst $gate] findITerm CLK] connect $core_net
}
set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins $gate_pins \
  -buffer_name macro_clock_root -net_name core_clk_macros]
set root_name [get_full_name $root]
set macro_net [get_full_name [get_nets -of_objects [get_pins $root_name/Y]]]
set macro_args $::cts_base_args
if {[info exists ::env(MACRO_CTS_ARGS)]} {
  set macro_args [concat $macro_args $::env(MACRO_CTS_ARGS)]
}
clock_tree_synthesis {*}$macro_args -clk_nets [list $macro_net]
estimate_parasitics -placement

# MACRO CLOCK TAP
# The macro root sits in the middle of the die. Joined to the core_clk pin net there,
# its wire was charged by the pin's driver (BUFx4 in the constraints) ahead of the
# register tree's root too, which made every register about 30 ps later (cts-05). A
# tap beside the register tree's root takes the branch off the pin net and drives
# that wire instead.
set register_root {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getName] ne $root_name} {
    set pin_inst [$iterm getInst]
  }
}
lassign [location_of $pin_inst] pin_x pin_y
set tap [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins [get_pins $root_name/A] \
  -location [list $pin_x $pin_y] -buffer_name macro_clock_tap -net_name core_clk_macro_tap]
set tap_name [get_full_name $tap]
lappend ::hand_clock_cells $tap_name
estimate_parasitics -placement

# The macro tree is about as slow as the register tree. Where the pins come later than
# the lead allows even so, buffers are put in front of the register tree's root, one at
# a time, until they come close to it.
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] getName] ne $tap_name} {
    lappend register_root [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set late [expr {[mean_arrival $macro_pins] - [mean_arrival $register_pins] + $lead}]
set delays 0
while {$late > 8.0 && $delays < 6} {
  set delay [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins $register_root \
    -location [list $pin_x $pin_y] -buffer_name core_clk_delay -net_name core_clk_delayed]
  set register_root [get_pins [get_full_name $delay]/A]
  lappend ::hand_clock_cells [get_full_name $delay]
  incr delays
  estimate_parasitics -placement
  set late [expr {[mean_arrival $macro_pins] - [mean_arrival $register_pins] + $lead}]
}
if {$late > 8.0} {
  utl::warn FLW 964 [format "Macro clock pins are still %.1f ps later than the lead asks." $late]
}

# Where they come earlier, buffers go in front of the tap, one at a time, until the
# pins come within reach of the lead. Hanging the root deeper in the register tree
# instead had left the pins only 18 to 25 ps ahead (cts-03), because the long wire to the
# root cost more than its estimate.
set early_delays 0
while {$late < -8.0 && $early_delays < 8} {
  set delay [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins [get_pins $tap_name/A] \
    -location [list $pin_x $pin_y] -buffer_name macro_clock_delay -net_name core_clk_macro_delayed]
  lappend ::hand_clock_cells [get_full_name $delay]
  incr early_delays
  estimate_parasitics -placement
  set late [expr {[mean_arrival $macro_pins] - [mean_arrival $register_pins] + $lead}]
}
if {$late < -8.0} {
  utl::warn FLW 966 [format "Macro clock pins are still %.1f ps earlier than the lead asks." [expr {-$late}]]
}

set register_mean [mean_arrival $register_pins]
utl::info FLW 962 [format "Macro clock root after %d register and %d macro delay buffers; registers at %.1f ps." \
  $delays $early_delays $register_mean]
foreach pin $macro_pins {
  utl::info FLW 963 [format "%-48s %6.1f ps, %5.1f ps ahead" [get_full_name $pin] [core_arrival $pin] \
    [expr {$register_mean - [core_arrival $pin]}]]
}
lappend ::hand_clock_cells $root_name

# HAND-BUILT CLOCK CELLS
# Repair may size or rebuffer clock cells. The lane capture buffers, the macro clock
# root and the delay buffers stay as placed, so that the capture level and the
# macro lead keep their delay.
foreach buffer $::hand_clock_cells {
  set_dont_touch [get_cells $buffer]
  set_dont_touch [get_nets -of_objects [get_pins $buffer/Y]]
}

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
