source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# CELLS BEFORE THE ROUND
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# GLOBAL ROUTES
# The database holds detailed wires but no global routes, so a full global route comes first: without it the
# router's callbacks stop the resizer.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -resistance_aware
global_route -start_incremental

# ROUTED PARASITICS
# The extraction is read after the estimate, so that it stands for every net the repair leaves alone. It is read
# once for each corner, so that fast hold is not timed without parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# SLEW
repair_design -slew_margin 10

# SETUP
# Setup is repaired in functional mode, where scan_en is held at 0. In the flow's constraints scan_en is free, and
# its paths to the clock-gate test enables, which sign-off does not time in that mode, took the repair's effort.
# Repaired nets are estimated from placement until they are routed again, so the margin is wide.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ptr_bank_func.sdc
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" -repair_tns 100
report_worst_slack -max

# HOLD
# The flow's constraints come back for hold, so that the shift paths (QN to SI) are repaired too.
read_sdc $::env(FLOW_SDC)
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 940 "ECO changed or added [llength $changed] cells."

# WIRES OF TOUCHED NETS
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 941 "Rerouting [dict size $touched] nets."
global_route -end_incremental -resistance_aware

# DETAILED ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/eco_routed.odb
