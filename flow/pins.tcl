set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]

# MACRO EXTENTS
# Pins stay off the stretches of edge that macros cover.
set road_lx 1e9
set road_ux -1e9
set const_ly 1e9
set const_uy -1e9
set channel_starts {}
set channel_ends {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$master eq "fakeregfile_64x64"} {
    set road_lx [expr {min($road_lx, $lx)}]
    set road_ux [expr {max($road_ux, $ux)}]
    if {$uy < ($core_ly + $core_uy) / 2} {
      if {[$inst getOrient] eq "MY"} {
        lappend channel_starts $ux
      } else {
        lappend channel_ends $lx
      }
    }
  } elseif {$master eq "fakeram_256x64"} {
    set const_ly [expr {min($const_ly, $ly)}]
    set const_uy [expr {max($const_uy, $uy)}]
  }
}

# LANES
# West edge, lane 0 northmost. Each lane takes a quarter of the edge, with its
# forwarded clock between data bits 10 and 9 so that the 21 capture pins sit
# evenly round it.
set lane_pitch 1.08
set lane_span [expr {($core_uy - $core_ly) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set order {}
  for {set bit 19} {$bit >= 10} {incr bit -1} {
    lappend order "lane${lane}_data\[$bit\]"
  }
  lappend order rx_clk$lane
  for {set bit 9} {$bit >= 0} {incr bit -1} {
    lappend order "lane${lane}_data\[$bit\]"
  }
  lappend order lane${lane}_frame
  set middle [expr {$core_uy - ($lane + 0.5) * $lane_span}]
  set top [expr {$middle + ([llength $order] - 1) / 2.0 * $lane_pitch}]
  set index 0
  foreach pin $order {
    place_pin -pin_name $pin -layer M4 -location [list $die_lx [expr {$top - $index * $lane_pitch}]] \
      -force_to_die_boundary
    incr index
  }
}

# CORE CLOCK
# South edge, at the foot of the road channel nearest the middle of the core.
set middle_x [expr {($core_lx + $core_ux) / 2}]
set clock_x $core_lx
foreach start [lsort -real $channel_starts] end [lsort -real $channel_ends] {
  set channel_x [expr {($start + $end) / 2}]
  if {abs($channel_x - $middle_x) < abs($clock_x - $middle_x)} {
    set clock_x $channel_x
  }
}
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_ly] -force_to_die_boundary

# CANDIDATES
# East edge, above and below the constant block, next to the output registers.
set cand_high [list cand_valid]
for {set bit 70} {$bit >= 36} {incr bit -1} {
  lappend cand_high "cand_data\[$bit\]"
}
set cand_low {}
for {set bit 35} {$bit >= 0} {incr bit -1} {
  lappend cand_low "cand_data\[$bit\]"
}
set margin 2.0
set_io_pin_constraint -pin_names $cand_high -region right:[expr {$const_uy + $margin}]-[expr {$core_uy - $margin}]
set_io_pin_constraint -pin_names $cand_low -region right:[expr {$core_ly + $margin}]-[expr {$const_ly - $margin}]

# SOUTH EDGE
# Ring, timing block, resets and scan, clear of the road macro row.
set south {}
foreach pattern {ring_* tim_* rst_* scan_*} {
  foreach port [get_ports $pattern] {
    lappend south [get_name $port]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.432 \
  -exclude bottom:[expr {$road_lx - $margin}]-[expr {$road_ux + $margin}] \
  -exclude top:* -exclude left:* \
  -exclude right:[expr {$const_ly - $margin}]-[expr {$const_uy + $margin}]

# FROZEN PINS
# Release 1.2 froze the block's pins. The placer above follows the netlist, so every
# signal pin is put back where the committed start has it (make start-def).
if {![info exists ::env(FROZEN_PINS)] || ![file readable $::env(FROZEN_PINS)]} {
  utl::error FLW 913 "No frozen pins: FROZEN_PINS names no readable file."
}
source $::env(FROZEN_PINS)
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$signal_pins != $frozen_count} {
  utl::error FLW 910 "The block has $signal_pins signal pins and the frozen start $frozen_count."
}
foreach {name layer x1 y1 x2 y2} $frozen_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "The frozen start's pin $name is not a port here."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$frozen_tech findLayer $layer] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
utl::info FLW 912 "$frozen_count pins placed as in the frozen start."

# Fix every pin, so that the flow's own pin placement leaves them where they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# CAPTURE FENCES
# Each lane's 42 capture flops are held in an exclusive region against the west
# edge, level with the lane's pins. Left free, the placer spread them along the
# north macro row. Repair and hold buffers join no group, so the region is kept
# to 60 sites and they find room just east of it.
set row [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]
set fence_sites 60
set counter_width 20.0
set capture {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_rx\.(rise|fall)_(data|frame)} $name -> lane]
      && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict lappend capture $lane $inst
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  set flops [expr {[dict exists $capture $lane] ? [dict get $capture $lane] : {}}]
  if {[llength $flops] != 42} {
    utl::error FLW 906 "Lane $lane has [llength $flops] capture flops, expected 42."
  }

  set pin_ly 1e12
  set pin_uy -1e12
  foreach bterm [$block getBTerms] {
    if {[regexp "^(lane${lane}_(data\\\[\\d+\\\]|frame)|rx_clk$lane)\$" [$bterm getName]]} {
      set box [$bterm getBBox]
      set pin_ly [expr {min($pin_ly, [$box yMin])}]
      set pin_uy [expr {max($pin_uy, [$box yMax])}]
    }
  }
  set half_pitch [expr {round($lane_pitch / 2 * $dbu)}]
  set fence_lx [$core xMin]
  set fence_ux [expr {$fence_lx + $fence_sites * $site_w}]
  set fence_ly [expr {$row_y + int(floor(($pin_ly - $half_pitch - $row_y) / double($row_h))) * $row_h}]
  set fence_uy [expr {$row_y + int(ceil(($pin_uy + $half_pitch - $row_y) / double($row_h))) * $row_h}]

  set region [odb::dbRegion_create $block lane${lane}_capture]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $fence_lx $fence_ly $fence_ux $fence_uy
  set group [odb::dbGroup_create $region lane${lane}_capture]
  foreach inst $flops {
    $group addInst $inst
  }
  utl::info FLW 907 [format "Lane %d: 42 capture flops fenced in x %.2f to %.2f, y %.2f to %.2f um." $lane \
    [expr {$fence_lx / double($dbu)}] [expr {$fence_ux / double($dbu)}] \
    [expr {$fence_ly / double($dbu)}] [expr {$fence_uy / double($dbu)}]]

  # The lane's error and overflow counters share its clock. Left free, they went
  # beside the status synchronizers at the east edge, where the lane tree reached
  # them 140 ps after the capture flops and the port skew of rx_clk1 missed its
  # 125 ps limit in the first routed sign-off run. They are kept just east of the
  # capture fence, level with the lane.
  set counters {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "g_lane\\\[$lane\\\].u_rx.*" $name] && $inst ni $flops
        && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend counters $inst
    }
  }
  if {![llength $counters]} {
    utl::error FLW 908 "Lane $lane has no counter flops."
  }
  set counter_ux [expr {$fence_ux + round($counter_width * $dbu)}]
  set region [odb::dbRegion_create $block lane${lane}_counters]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $fence_ux $fence_ly $counter_ux $fence_uy
  set group [odb::dbGroup_create $region lane${lane}_counters]
  foreach inst $counters {
    $group addInst $inst
  }
  utl::info FLW 909 [format "Lane %d: %d counter flops kept in x %.2f to %.2f um." $lane [llength $counters] \
    [expr {$fence_ux / double($dbu)}] [expr {$counter_ux / double($dbu)}]]
}
