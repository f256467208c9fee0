source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design eco_start.odb eco_start.sdc

# CELLS BEFORE THE ROUND
set block [ord::get_db_block]
set before [eco_cells $block]

# GLOBAL ROUTES
remove_fillers
eco_global_route
global_route -start_incremental

# REPAIR
eco_repair $::env(RESULTS_DIR)/eco_start.spef $::env(PROJECT_ROOT)/constraints/ptr_bank_func.sdc $::env(FLOW_SDC)

# LEGALIZATION
set changed [eco_legalize $block $before]
utl::info FLW 940 "ECO changed or added [llength $changed] cells."

# REROUTE
# The clock port's tree keeps the spacing rule until here (design review T28); it comes off before the ECO route.
# Every signal net of the bank is routed again from the round's global route, not only the nets that the round
# touched. A route that kept the other nets' wires stopped on a pin without an access point (DRT-1231) beside the
# changes, on another pin in each session, after iterations of about 30 minutes each, where the flow's route of the
# whole bank from its guides converged in 14 iterations and 79 minutes (run record "Layout repairs 4").
utl::info FLW 907 "ECO touched [dict size [eco_touched_nets $changed]] nets; every signal net is routed again."
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signal_nets [$net getName] $net
  }
}
eco_reroute_global $block $signal_nets 941
