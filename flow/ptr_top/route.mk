# GLOBAL ROUTE
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FINAL REPORT AND GDS
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/upper_rc.tcl
# The GDS is always the bank's own final layout, whichever copy of its views the flow read.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/ptr_bank/final.gds
