# DETAILED ROUTE OF AN ECO ROUND, ONE ATTEMPT A SESSION
# Each attempt runs in a session of its own, so that a route after a stop on a pin without an access point starts
# without the stopped route's markers (flow/common/eco_route.tcl). The session routes ECO_ROUTE_ODB of the results
# folder. When the attempt needs another, it writes the database back to ECO_ROUTE_ODB, with the wires of the nets
# concerned destroyed, and leaves the file eco_route_retry; when it routes clean, it places fill and writes
# eco_routed.odb. ECO_ROUTE_LAST marks the final attempt, after which a stop or a marker fails the session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
load_design $::env(ECO_ROUTE_ODB) $::env(ECO_ROUTE_SDC)
set block [ord::get_db_block]
set retry $::env(RESULTS_DIR)/eco_route_retry
file delete -force $retry

if {[eco_detailed_route_attempt $block $::env(REPORTS_DIR)/eco_drc.rpt $::env(ECO_ROUTE_LAST)]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/eco_routed.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_ODB)
  close [open $retry w]
}
