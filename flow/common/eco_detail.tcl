# DETAILED ROUTE OF AN ECO ROUND, ONE ATTEMPT A SESSION
# Each attempt runs in a session of its own, so that a route after a stop on a pin without an access point starts
# without the stopped route's markers (flow/common/eco_route.tcl). The session routes eco_global_route.odb of the
# results folder with the constraints ECO_ROUTE_SDC. When the attempt needs another, it writes the database back to
# eco_global_route.odb, with the wires of the nets concerned destroyed, and leaves the file eco_route_retry; when it
# routes clean, it places fill and writes ECO_ROUTE_OUT. ECO_ROUTE_LAST marks the final attempt, after which a stop
# or a marker fails the session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
load_design eco_global_route.odb $::env(ECO_ROUTE_SDC)
set block [ord::get_db_block]
# The retry file holds the number of earlier attempts that stopped on a pin without an access point.
set retry $::env(RESULTS_DIR)/eco_route_retry
set stops 0
if {[file exists $retry]} {
  set channel [open $retry]
  set stops [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $stops]} {
    utl::error FLW 914 "$retry does not hold a count of stops."
  }
}
file delete -force $retry

set result [eco_detailed_route_attempt $block $::env(REPORTS_DIR)/eco_drc.rpt $::env(ECO_ROUTE_LAST) $stops]
if {$result ne "clean"} {
  if {$result eq "stop"} {
    incr stops
  }
  orfs_write_db $::env(RESULTS_DIR)/eco_global_route.odb
  set channel [open $retry w]
  puts $channel $stops
  close $channel
  exit
}

# FILL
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
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
