# OUTPUT PORT DRIVERS
# The timing model times a port's last cell against the top's load alone, without the
# wire between that cell and the pin, so a long wire there makes the abstract's
# clock-to-output differ from the block's own timing. Each buffer that drives an output
# port alone is moved next to its pin before the detailed placement legalizes it, so the
# wire is left on its input side.
#
# Timing repair after the clock tree moves some of them back towards their registers, so
# the routed ECO runs this again, inverters included, for the drivers that stand further
# than ::port_driver_reach (um) from their pins, and lists them in ::port_drivers_moved.
# Doing it there leaves placement, clock tree and routing as they were (run handoff-06).
if {![info exists ::port_drivers]} {
  set ::port_drivers {^BUF}
}
if {![info exists ::port_driver_reach]} {
  set ::port_driver_reach 0.0
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [expr {$::port_driver_reach * [$block getDbUnitsPerMicron]}]
set ::port_drivers_moved {}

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
  set cell [$driver getBBox]
  if {abs([$box xCenter] - [$cell xCenter]) + abs([$box yCenter] - [$cell yCenter]) <= $reach} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $driver setLocation $x $y
  lappend ::port_drivers_moved $driver
}

utl::info FLW 967 "Moved [llength $::port_drivers_moved] output port drivers next to their pins."

# INPUT PORT BUFFERS
# Setup repair may remove the buffer between an input port and its loads, which the
# electrical sign-off rejects; it did so on scan_in[12] in the ECO's first layout, where
# the repair after the clock tree removed 2,419 buffers. The input buffers are kept.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND}
      || [regexp {^(core_clk|ring_clk|rx_clk[0-3])$} [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 969 "Kept $kept input port buffers from repair."
