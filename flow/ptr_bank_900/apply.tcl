source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_split.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set before [eco_cells $block]

set same_footprint {}
set resizes {}
set swaps 0
foreach change [eco_read_changes $block $::env(RESULTS_DIR)/round_changes.txt 962] {
  lassign $change name inst master
  set old [$inst getMaster]
  if {[$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight]} {
    lappend same_footprint [list $inst $master]
  } else {
    lappend resizes [list $inst $master]
  }
}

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

# REROUTE
eco_reroute_global $block [eco_touched_nets $rerouted] 968
