source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
load_design eco_routed.odb eco_start.sdc

# GLOBAL ROUTES
# Only for the router's callback on a master swap.
eco_global_route

# THRESHOLD SWAPS
# A swap must keep the footprint, so that the detailed wires and the placement stay valid.
set db [ord::get_db]
set block [ord::get_db_block]
set swaps [open $::env(RESULTS_DIR)/eco_vt_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 943 "Swap $line names no instance or master."
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 944 "Swap of $name from [$old getName] to $master_name changes the footprint."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 945 "Swap of $name to $master_name failed."
  }
  incr count
}
close $swaps
utl::info FLW 946 "Applied $count threshold swaps."

# WIRES KEPT
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 947 "$unrouted nets have lost their wires."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
