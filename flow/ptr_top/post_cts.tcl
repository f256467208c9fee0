# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc

repair_timing_helper
detailed_placement
check_placement
