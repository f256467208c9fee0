source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set before [eco_cells $block]

set same_footprint {}
set resizes {}
set swaps 0
set list [open $::env(RESULTS_DIR)/round_changes.txt]
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 962 "Change $line names no instance or master."
  }
  set old [$inst getMaster]
  if {[$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight]} {
    lappend same_footprint [list $inst $master]
  } else {
    lappend resizes [list $inst $master]
  }
}
close $list

# GLOBAL ROUTES
remove_fillers
eco_global_route

# THRESHOLD SWAPS
# A swap keeps the footprint and the pins, so the detailed wires stay as they are.
foreach change $same_footprint {
  lassign $change inst master
  if {![$inst swapMaster $master]} {
    utl::error FLW 963 "Swap of [$inst getName] to [$master getName] failed."
  }
  incr swaps
}
utl::info FLW 964 "Applied $swaps threshold swaps."

# RESIZED CELLS
global_route -start_incremental
foreach change $resizes {
  lassign $change inst master
  if {![$inst swapMaster $master]} {
    utl::error FLW 965 "Resize of [$inst getName] to [$master getName] failed."
  }
}
utl::info FLW 966 "Applied [llength $resizes] resizes."

# HAND EDITS OF THE ROUND
if {[info exists ::env(ROUND_EDITS)]} {
  source $::env(ROUND_EDITS)
}

# LEGALIZATION
# Only cells with a new footprint or a new place are routed again.
set changed [eco_legalize $block $before]
set rerouted {}
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    lappend rerouted $inst
    continue
  }
  lassign [dict get $before [$inst getName]] old_master old_location
  set old [$db findMaster $old_master]
  if {[$old getWidth] != [[$inst getMaster] getWidth] || $old_location ne [$inst getLocation]} {
    lappend rerouted $inst
  }
}
utl::info FLW 967 "[llength $rerouted] cells were added, resized or moved."

# WIRES OF TOUCHED NETS
set touched [eco_touched_nets $rerouted]
eco_destroy_wires [dict values $touched]
utl::info FLW 968 "Rerouting [dict size $touched] nets."
global_route -end_incremental -resistance_aware

# DETAILED ROUTE AND FILL
eco_detailed_route $block $::env(REPORTS_DIR)/eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# WIRES KEPT
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 970 "$unrouted nets have no wires."
}
orfs_write_db $::env(RESULTS_DIR)/eco_routed.odb
