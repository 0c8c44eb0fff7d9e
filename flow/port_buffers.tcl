# OUTPUT PORT BUFFERS
# Global placement can leave an output port's buffer far inside the core, and the long
# wire after it makes the abstract's clock-to-output differ from the block's own timing.
# Each buffer that drives an output port alone is moved next to its pin before the
# detailed placement legalizes it, so the wire is left on the buffer's input side.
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
  if {![string match BUF* [$master getName]]} {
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

utl::info FLW 967 "Moved $moved output port buffers next to their pins."
