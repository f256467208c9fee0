# OUTPUT PORT BUFFERS AT THEIR PINS
# Sourced before the resizer at placement (PRE_RESIZE_TCL). Port buffering leaves each output's buffer where global
# placement put it, next to its driving logic, so the wire from the buffer to the pin belongs to the port: in the
# bank's view it stands as the output's own capacitance, and in the joined top its slew is seen by no repair. On the
# earlier bank the maintenance response buffers stood 130 to 145 um from their pins. Each buffer that drives an
# output port alone is moved to the core row at its pin; the resizer then repairs the wire in front of it, inside
# the bank, where its timing is known. Detailed placement legalizes the new places.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set moved 0
set outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr outputs
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads != 0 || [llength [$net getBTerms]] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {![string match -nocase "BUF*" [$master getName]] || [$inst isFixed]} {
    continue
  }

  # the pin's centre, brought into the core, then the nearest row
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
  set best ""
  foreach row $rows {
    set origin [lindex [$row getOrigin] 1]
    set distance [expr {abs($origin + [$master getHeight] / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $origin
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "The block has no rows to place output buffers in."
  }
  $inst setLocation $x $best
  $inst setPlacementStatus PLACED
  incr moved
}
if {$outputs == 0 || $moved == 0} {
  utl::error FLW 937 "No output port buffer found to move ($outputs output ports)."
}
utl::info FLW 938 "Moved $moved of $outputs output buffers to the core rows at their pins."
