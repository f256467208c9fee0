source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks [bank_instances $block]

# GRID
set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)

# Banks 0 to 3 form the north row and 4 to 7 the south row, west to east. The south row is mirrored about X so
# that every bank has its pins on the edge that faces the spine.
set index 0
foreach entry $banks {
  lassign $entry name inst
  set column [expr {$index % 4}]
  set x [expr {$::env(TOP_MARGIN_X) + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    set y [expr {$::env(TOP_MARGIN_Y) + $bank_height + $spine}]
    set orientation R0
  } else {
    set y $::env(TOP_MARGIN_Y)
    set orientation MX
  }
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}
