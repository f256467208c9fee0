# SETUP TOUCH-UP OF THE BANK'S ECO ROUND
# The ECO round routes the whole bank again, and its last threshold swaps may not upsize, so a few paths can end
# under zero on the new extraction (one endpoint at -7.93 ps, run record "Layout repairs 4"). The touch-up repairs
# them on that extraction, with the ECO round's margins, swaps and upsizing, legalizes the changed cells, and routes
# only their nets again, in sessions of flow/common/eco_detail.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design touchup_start.odb touchup_start.sdc

# CELLS BEFORE THE TOUCH-UP
set block [ord::get_db_block]
set before [eco_cells $block]

# GLOBAL ROUTES
remove_fillers
eco_global_route
global_route -start_incremental

# REPAIR
eco_repair $::env(RESULTS_DIR)/touchup_start.spef $::env(PROJECT_ROOT)/constraints/ptr_bank_func.sdc $::env(FLOW_SDC)

# LEGALIZATION
set changed [eco_legalize $block $before]
utl::info FLW 915 "Touch-up changed or added [llength $changed] cells."

# REROUTE
# Only the nets of the changed cells lose their wires; the retry of flow/common/eco_route.tcl takes the whole bank
# from the second stop on a pin without an access point.
eco_reroute_global $block [eco_touched_nets $changed] 916
