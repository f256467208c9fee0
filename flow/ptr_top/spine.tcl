source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE ONLY
# A blockage over each bank row keeps logic out of the channels and edge strips beside the banks. It is soft,
# so that repair buffers on the report and AXI wires can be placed there, and made hard for placement.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set spine_bottom 0.0
set spine_top $die_height
foreach entry [bank_instances $block] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$box yMin] * 2 > [$die yMax]} {
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
  }
}
create_blockage -region [list 0 0 $die_width $spine_bottom] -soft
create_blockage -region [list 0 $spine_top $die_width $die_height] -soft
