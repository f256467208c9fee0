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

# WIRES OF TOUCHED NETS
# The clock port's tree keeps the spacing rule until here (design review T28); it comes off before the ECO route as
# in the top's rounds (eco_clear_net_rules).
eco_clear_net_rules $block
set touched [eco_touched_nets $changed]
eco_destroy_wires [dict values $touched]
utl::info FLW 941 "Rerouting [dict size $touched] nets."
global_route -end_incremental -resistance_aware

# The detailed route runs in sessions of its own (flow/common/eco_detail.tcl).
orfs_write_db $::env(RESULTS_DIR)/eco_global_route.odb
