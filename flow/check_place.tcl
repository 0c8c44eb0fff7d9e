source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LAYOUT
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

set out $::env(CHECK_OUT)
file mkdir $out
write_def $out/$::env(DESIGN_NAME).def
# Taps and other cells without a function stay out of the netlist.
write_verilog -remove_cells [find_physical_only_masters] $out/$::env(DESIGN_NAME).v

# CONSTRAINTS
# Every message that reading the constraints prints counts as a fault, because a
# name that matches nothing is only a warning and drops its constraint.
set sdc_error [catch {with_output_to_variable sdc_text { read_sdc $::env(CHECK_SDC) }} sdc_message]
source $::env(PLATFORM_DIR)/setRC.tcl
set sdc_warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_text]
foreach line [lrange $sdc_warnings 0 9] {
  puts "constraints: [string range $line 0 300]"
}
if {$sdc_error} {
  puts "constraints: $sdc_message"
  lappend failures "constraints stopped: [string range $sdc_message 0 120]"
} elseif {[llength $sdc_warnings]} {
  lappend failures "[llength $sdc_warnings] warnings reading [file tail $::env(CHECK_SDC)]"
}

# TIMING
# Figures only, with placement wires, since repair comes after this stage. The
# timing graph is built here, so that the library's own warnings come out before
# the endpoint check, which takes anything that it prints for a fault.
if {!$sdc_error} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}

# UNCONSTRAINED ENDPOINTS
if {!$sdc_error} {
  with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
  puts $setup_text
  set unconstrained 0
  foreach {_ count} [regexp -all -inline {(\d+) unconstrained endpoint} $setup_text] {
    incr unconstrained $count
  }
  if {$unconstrained > 0} {
    lappend failures "$unconstrained unconstrained endpoints"
  } elseif {[string trim $setup_text] ne ""} {
    lappend failures "endpoint check: [lindex [split [string trim $setup_text] \n] 0]"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "macros: [llength $macros], manufacturing grid [expr {double($grid) / $dbu}] um"

# Track coordinates of each routing layer, to hold macro pins on them.
set tracks [dict create]
foreach track_grid [$block getTrackGrids] {
  set layer [[$track_grid getTechLayer] getName]
  dict set tracks $layer x [lsort -integer -unique [$track_grid getGridX]]
  dict set tracks $layer y [lsort -integer -unique [$track_grid getGridY]]
}

set bad_macros 0
set pin_shapes 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      lappend faults "off the manufacturing grid"
      break
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }

  # Pins on a horizontal layer must sit on its tracks in y, vertical ones in x.
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ![dict exists $tracks [$layer getName]]} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set axis y
        } else {
          set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set axis x
        }
        incr pin_shapes
        if {[lsearch -sorted -integer [dict get $tracks [$layer getName] $axis] $center] < 0} {
          incr off_track
        }
      }
    }
  }
  if {$off_track} {
    lappend faults "$off_track pin shapes off their tracks"
  }
  if {[llength $faults]} {
    puts "macro $name: [join $faults {, }]"
    incr bad_macros
  }
}

puts "macro pin shapes held to their tracks: $pin_shapes"

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr overlaps
    }
  }
}
if {$bad_macros} {
  lappend failures "$bad_macros illegal macros"
}
if {$overlaps} {
  lappend failures "$overlaps macro overlaps"
}

# SUPPLIES
# Every supply pin of every instance must be on a net of its own kind.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    puts "grid [$net getName]: $message"
    lappend failures "grid of [$net getName] not connected"
  }
}

# VERDICT
if {[llength $failures]} {
  utl::error FLW 940 "Placement check failed: [join $failures {; }]."
}
utl::info FLW 941 "Placement check passed: [llength $macros] macros legal, constraints read clean, no unconstrained endpoint, supplies connected."
