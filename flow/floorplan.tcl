set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# MACROS BY WRAPPER
# Each macro sits inside a wrapper instance whose first array index is its bank
# (sram_road) or its constant memory (sram_const) number.
proc macros_by_index {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![regexp {\[(\d+)\]} $plain -> index] && ![regexp {(\d+)} $plain -> index]} {
      utl::error FLW 901 "No index in the name of macro $name."
    }
    if {[dict exists $found $index]} {
      utl::error FLW 902 "Macros $name and [[dict get $found $index] getName] share index $index."
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    utl::error FLW 903 "Found [dict size $found] $master_name macros, expected $count."
  }
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $found $i]} {
      utl::error FLW 904 "No $master_name macro with index $i."
    }
  }
  return $found
}

set road [macros_by_index $block fakeregfile_64x64 16]
set const [macros_by_index $block fakeram_256x64 4]

set road_master [[dict get $road 0] getMaster]
set road_w [expr {[$road_master getWidth] / double($dbu)}]
set road_h [expr {[$road_master getHeight] / double($dbu)}]
set const_master [[dict get $const 0] getMaster]
set const_w [expr {[$const_master getWidth] / double($dbu)}]
set const_h [expr {[$const_master getHeight] / double($dbu)}]

# place_macro puts macros on the 0.048 um grid of the M4 pin tracks; rounding down
# keeps a macro on the north edge inside the core.
set grid 0.048
proc on_grid {grid value} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ROAD MACRO ROWS
# The west band keeps the lane receivers clear of the macros. Macro pins lie on one
# vertical edge, so each pair faces a common channel: MY on the west, R0 on the east.
# Banks 0 to 7 run west to east along the north edge and banks 15 to 8 along the south
# edge, so that neighbouring banks, 15 and 0 included, sit next to each other.
set west_band 20.0
set channel 13.0
set pair_w [expr {2 * $road_w + $channel}]
set north_y [on_grid $grid [expr {$core_uy - $road_h}]]
set south_y [expr {[on_grid $grid [expr {$core_ly - 1e-6}]] + $grid}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [expr {$core_lx + $west_band + $pair * $pair_w}]
  set east_x [expr {$west_x + $road_w + $channel}]
  put_macro [dict get $road [expr {2 * $pair}]] $west_x $north_y MY
  put_macro [dict get $road [expr {2 * $pair + 1}]] $east_x $north_y R0
  put_macro [dict get $road [expr {15 - 2 * $pair}]] $west_x $south_y MY
  put_macro [dict get $road [expr {14 - 2 * $pair}]] $east_x $south_y R0
}
set road_ux [expr {$core_lx + $west_band + 4 * $pair_w}]

# CONSTANT BLOCK
# Two by two at the east edge, pins facing the fitter in a central channel.
set const_channel 12.5
set const_gap 2.0
set const_lx [expr {$core_ux - 2 * $const_w - $const_channel}]
set const_rx [expr {$core_ux - $const_w}]
set middle_y [expr {($core_ly + $core_uy) / 2}]
set upper_y [on_grid $grid [expr {$middle_y + $const_gap / 2}]]
set lower_y [on_grid $grid [expr {$middle_y - $const_gap / 2 - $const_h}]]
if {$const_lx < $road_ux + 2.0} {
  utl::error FLW 905 "Core too narrow: road rows end at $road_ux um, constant block starts at $const_lx um."
}
put_macro [dict get $const 0] $const_lx $upper_y MY
put_macro [dict get $const 1] $const_rx $upper_y R0
put_macro [dict get $const 2] $const_lx $lower_y MY
put_macro [dict get $const 3] $const_rx $lower_y R0
