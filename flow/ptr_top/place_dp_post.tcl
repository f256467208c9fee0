source $::env(PROJECT_ROOT)/flow/ptr_top/bank_rows.tcl

# LOGIC OUT OF THE BANK ROWS
# The global placer treats a blockage as density only, so the pins at the north and south edges still pull
# report and AXI logic up to 180 um into the center channels, beyond the legalizer's reach. That logic is moved
# to the spine edge next to it and legalized again with the rows closed. Repeaters and tie cells stay.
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
  bank_rows_to_spine $inst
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
