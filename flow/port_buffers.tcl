# OUTPUT PORT DRIVERS
# The timing model times a port's last cell against the top's load alone, without the
# wire between that cell and the pin, so a long wire there makes the abstract's
# clock-to-output differ from the block's own timing. Each buffer that drives an output
# port alone is moved next to its pin before the detailed placement legalizes it, so the
# wire is left on its input side.
#
# Timing repair after the clock tree moves some of them back towards their registers, so
# the clock tree step runs this again after its repair, with inverters as well. Inverters
# wait for that second move, because moving the one of scan_out[1] at placement changed
# the tree's repair throughout the block (run handoff-06).
if {![info exists ::port_drivers]} {
  set ::port_drivers {^BUF}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set master [$driver getMaster]
  if {![regexp $::port_drivers [$master getName]]} {
    utl::warn FLW 968 "[$bterm getName] is driven by [$master getName], which is not moved here."
    continue
  }

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $driver setLocation $x $y
  incr moved
}

utl::info FLW 967 "Moved $moved output port drivers next to their pins."
