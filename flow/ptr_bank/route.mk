# GLOBAL ROUTE
# The tree's double-spacing rule is taken off the trees behind clock gates before the global route (design review
# T28).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/gated_clock_ndr.tcl

# Layer assignment weighs resistance, because the read data of the far register files cross up to
# 140 um of the column to the execute logic. On M2 and M3 alone the worst of these nets read 300 ps of wire
# delay at global route (WNS -176 ps), and -26 ps with the assignment.
export ENABLE_RESISTANCE_AWARE = 1

# Repair after global routing works on both corners, with the same hold margin as after the tree.
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
