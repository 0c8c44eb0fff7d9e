read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORT_DIR)/layout.rpt.new w]
puts $report "database $::env(REPORT_ODB)"

# CORE
set core [$block getCoreArea]
puts $report [format "core_um %.3f %.3f %.3f %.3f" [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
  [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]

# INSTANCES BY MASTER
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $counts]] {
  set master [[ord::get_db] findMaster $name]
  puts $report [format "master %s %s %d %.4f %.4f" $name [$master getType] [dict get $counts $name] \
    [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
}

# SIGNAL WIRES BY LAYER
# Lengths are taken along the centre line, so a segment's width and end extensions are
# left out. A via is counted on its upper layer.
set lengths {}
set vias {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr vias [[$via getTopLayer] getName]
      } else {
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr vias [[$via getTopLayer] getName]
      } else {
        set long [expr {max([$box getDX], [$box getDY])}]
        set short [expr {min([$box getDX], [$box getDY])}]
        dict incr lengths [[$box getTechLayer] getName] [expr {$long - $short}]
      }
    }
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set name [$layer getName]
  puts $report [format "layer %s %d %.3f %d" $name [$layer getRoutingLevel] \
    [expr {[dict exists $lengths $name] ? [dict get $lengths $name] / $micron : 0.0}] \
    [expr {[dict exists $vias $name] ? [dict get $vias $name] : 0}]]
}

# SIGNAL PINS BY LAYER
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pins [[$box getTechLayer] getName]
    }
  }
}
foreach name [lsort [dict keys $pins]] {
  puts $report "pins $name [dict get $pins $name]"
}

puts $report "end"
close $report
file rename -force $::env(REPORT_DIR)/layout.rpt.new $::env(REPORT_DIR)/layout.rpt
