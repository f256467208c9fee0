source $::env(PROJECT_ROOT)/flow/ptr_top/bank_rows.tcl

# LOGIC OUT OF THE BANK ROWS
# The global placer treats a blockage as density only, so the pins at the north and south edges still pull
# report and AXI logic up to 180 um into the center channels, beyond the legalizer's reach. That logic is moved
# to the spine edge next to it and legalized again with the rows closed. Repeaters and tie cells stay.
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin]} {
    set spine_bottom [$box yMax]
  } else {
    set spine_top [$box yMin]
  }
}
set held {}
set moved 0
foreach inst [bank_rows_cells] {
  if {[is_repeater $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $spine_bottom} {
    $inst setLocation $x $spine_bottom
  } else {
    $inst setLocation $x [expr {$spine_top - [[$inst getMaster] getHeight]}]
  }
  incr moved
}
utl::info FLW 936 "Moved $moved cells from the bank rows to the spine edge."
bank_rows_set 0
detailed_placement
bank_rows_set 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}
utl::info FLW 934 "Placement violations [check_placement -verbose]."

set logic 0
foreach inst [bank_rows_cells] {
  if {![is_repeater $inst]} {
    incr logic
  }
}
utl::info FLW 935 "Held [llength $held] repeaters in the bank rows, $logic other cells left there."
