source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# GLOBAL ROUTES
# Only for the router's callback on a master swap.
eco_global_route

# CAPTURE FLOPS TO SLVT
# Chosen by flow/common/capture_flops.tcl at SS and FF in sessions of their own, on the database with its
# threshold swaps and the round's extraction. A swap keeps the footprint, the pins and every wire.
set block [ord::get_db_block]
eco_swap_capture_flops $block $::env(RESULTS_DIR)/capture_flops.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
