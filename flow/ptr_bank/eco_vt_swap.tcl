source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design eco_routed.odb eco_start.sdc

# EXTRACTION OF THE REROUTED DATABASE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
eco_read_extraction $::env(RESULTS_DIR)/eco_routed.spef

# GLOBAL ROUTES
# They only serve the router's callback on a master swap, and no parasitics are estimated from them, so the
# extraction stands for every net.
eco_global_route

# CELLS BEFORE THE SWAPS
set block [ord::get_db_block]
set before [eco_cells $block]

# THRESHOLD SWAPS
# Registers are left alone, so that the shift paths keep the hold slack that the routed round gave them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ptr_bank_func.sdc
report_worst_slack -max
report_worst_slack -min
set_dont_touch [all_registers -cells]
repair_timing -setup -setup_margin $::env(ECO_VT_SWAP_MARGIN) -sequence "vt_swap" -repair_tns 100
unset_dont_touch [all_registers -cells]
# The swap sequence can still upsize a cell (one NAND2x1 to NAND2x1p5 after the whole bank was routed again in the
# ECO round), which the routed database cannot take, so such a cell keeps its master from before.
eco_restore_footprints $block $before
report_worst_slack -max
report_worst_slack -min

read_sdc $::env(FLOW_SDC)
report_worst_slack -min

# SWAP LIST
# The resizer removes the detailed wires of every net on a cell that it swaps, so this session only chooses the
# swaps. They are applied to the routed database in a session of their own (eco_vt_apply.tcl).
set count [eco_write_changes $::env(RESULTS_DIR)/eco_vt_swaps.txt $block $before 917]
utl::info FLW 942 "Chose $count threshold swaps."
