# LIBRARIES AND LAYOUT
foreach lib $::env(PROOF_LIBS) {
  read_liberty $lib
}

set layout $::env(PROOF_LAYOUT)
switch -- [file extension $layout] {
  .def {
    foreach lef $::env(PROOF_LEFS) {
      read_lef $lef
    }
    read_def $layout
  }
  .v {
    read_verilog $layout
    link_design $::env(DESIGN_NAME)
  }
  default {
    puts "shift proof: FAIL, cannot read $layout (a .def or .v is needed)"
    exit 1
  }
}

# EXCEPTION RECORD
# Every false or multicycle path is taken as the timer receives it, with its
# objects already resolved, together with the command as it is written in the SDC.
set sdc_file $::env(PROOF_SDC)
set channel [open $sdc_file]
set sdc_lines [split [read $channel] \n]
close $channel
set exceptions {}
set used_lines {}

proc record_exception {command operation} {
  global exceptions sdc_lines sdc_file used_lines
  set name [lindex $command 0]
  set written $command
  set label "[file tail $sdc_file]:?"
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame cmd] || [lindex [split [dict get $frame cmd]] 0] ne $name} {
      continue
    }
    set written [dict get $frame cmd]
    if {[dict get $frame type] eq "source" && [dict exists $frame line]} {
      set label "[file tail [dict get $frame file]]:[dict get $frame line]"
    } else {
      set first [string trim [lindex [split $written \n] 0]]
      for {set line 1} {$line <= [llength $sdc_lines]} {incr line} {
        if {[string trim [lindex $sdc_lines $line-1]] eq $first && $line ni $used_lines} {
          lappend used_lines $line
          set label "[file tail $sdc_file]:$line"
          break
        }
      }
    }
    break
  }
  lappend exceptions [list $label [string trim $written] [lrange $command 1 end]]
}

foreach command {set_false_path set_multicycle_path} {
  trace add execution [namespace origin $command] enter record_exception
}

# CONSTRAINTS
# Any message while reading counts as a fault, because a pattern that matches
# nothing is only a warning and drops its exception.
set faults {}
set sdc_error 1
set sdc_message "not read"
with_output_to_variable sdc_text {
  set ::sdc_error [catch { read_sdc $::sdc_file } ::sdc_message]
}
foreach line [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_text] {
  lappend faults "reading [file tail $sdc_file]: [string range $line 0 200]"
}
if {$sdc_error} {
  lappend faults "reading [file tail $sdc_file] stopped: $sdc_message"
}
if {![llength $exceptions]} {
  lappend faults "no false or multicycle path was read from [file tail $sdc_file]"
}
foreach fault $faults {
  puts $fault
}

# ENDPOINTS OF ONE EXCEPTION
# Returns {pins problems}. The -to objects are the endpoints, pins as named and
# instances by every data pin. Without -to, the endpoints are the fanout of -from.
proc covered_pins {arguments} {
  set options {}
  set problems {}
  set flags {-setup -hold -rise -fall -start -end -reset_path}
  set valued {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      continue
    } elseif {$word in $valued} {
      dict lappend options [string map {-rise_ - -fall_ -} $word] {*}[lindex $arguments [incr index]]
    } elseif {[string is double -strict $word] && $index == [llength $arguments] - 1} {
      continue
    } else {
      lappend problems "unparsed argument '[string range $word 0 60]'"
    }
  }
  if {[dict exists $options -through]} {
    lappend problems "-through is not resolved by this check"
  }

  set pins {}
  if {[dict exists $options -to]} {
    foreach object [dict get $options -to] {
      switch -- [sta::object_type $object] {
        Pin {
          lappend pins $object
        }
        Instance {
          foreach pin [get_pins -of_objects $object -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} {
              lappend pins $pin
            }
          }
        }
        Port {
          lappend problems "port [get_full_name $object] is an endpoint"
        }
        Clock {
          lappend problems "-to clock [get_name $object] covers every endpoint of that clock"
        }
        default {
          lappend problems "-to object '[string range $object 0 60]' is of no known kind"
        }
      }
    }
  } elseif {[dict exists $options -from]} {
    set sources {}
    foreach object [dict get $options -from] {
      switch -- [sta::object_type $object] {
        Pin -
        Port {
          lappend sources $object
        }
        Instance {
          lappend sources {*}[get_pins -of_objects $object -filter "direction == output"]
        }
        default {
          lappend problems "-from object [get_name $object] without -to covers every endpoint of a clock"
        }
      }
    }
    if {[llength $sources]} {
      set pins [get_fanout -from $sources -endpoints_only -flat]
    }
  } else {
    lappend problems "neither -from nor -to"
  }
  return [list $pins $problems]
}

# PROOF
# A covered pin must be the D pin of a scan flop whose SE pin the timer holds at 1
# under the mode's case analysis. The flop then loads SI, so D captures nothing.
set report [open $::env(PROOF_REPORT) w]
puts $report "exception\tpin\tcell\tse"
set total 0
foreach exception $exceptions {
  lassign $exception label written arguments
  lassign [covered_pins $arguments] pins problems
  set proved 0
  set cells {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[sta::object_type $pin] ne "Pin" || [get_property $pin is_port]} {
      lappend problems "$name is a port"
      continue
    }
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set enable ""
    foreach other [get_pins -of_objects $instance] {
      if {[get_property $other name] eq "SE"} {
        set enable $other
      }
    }
    set value [expr {$enable eq "" ? "none" : [sta::pin_sim_logic_value $enable]}]
    puts $report "$label\t$name\t$cell\t$value"
    if {![regexp {^SDF} $cell] || [get_property $pin name] ne "D"} {
      lappend problems "$name is on $cell, not the D pin of a scan flop"
    } elseif {$value ni {0 1 X U Z}} {
      lappend problems "$name: unparsed SE value '$value'"
    } elseif {$value ne "1"} {
      lappend problems "$name: SE is $value, not 1"
    } else {
      incr proved
      dict incr cells [regsub {x\w+$} $cell ""]
    }
  }
  if {![llength $pins]} {
    lappend problems "covers no pin"
  }
  set kinds [join [lmap {kind count} $cells { format "%s %d" $kind $count }] ", "]
  puts [format "%-14s %6d D pins proved (%s), %d faults: %s" $label $proved $kinds [llength $problems] $written]
  foreach problem [lrange $problems 0 9] {
    puts "  $label: $problem"
  }
  if {[llength $problems] > 10} {
    puts "  $label: and [expr {[llength $problems] - 10}] more"
  }
  foreach problem $problems {
    lappend faults "$label: $problem"
  }
  incr total $proved
}
close $report

# VERDICT
if {[llength $faults]} {
  puts "shift proof: FAIL, [llength $faults] faults"
  exit 1
}
puts "shift proof: pass, [llength $exceptions] exceptions, $total D pins with SE at 1"
