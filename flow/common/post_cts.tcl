source $::env(PROJECT_ROOT)/flow/common/clock.tcl
clock_attach_srams

# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
