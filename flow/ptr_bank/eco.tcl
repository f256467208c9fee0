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
eco_reroute_global $block [eco_touched_nets $changed] 941
