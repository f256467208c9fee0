# GATED CLOCK TREES WITHOUT THE NON-DEFAULT RULE
# Before the first global route, the trees behind clock gates lose the tree builder's double-spacing rule, as in the
# bank (design review T29).
source $::env(PROJECT_ROOT)/flow/common/gated_clock_ndr.tcl

# ROUTING RESOURCES
# The platform holds back a quarter of every layer. Usage stays under 20% on every layer, but the incremental route
# after hold repair stopped on a few congested cells (GRT-0116), and it cannot take the extra iterations that the
# first route needed there. A smaller reserve leaves those cells room.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# M4 AND M6 CAPACITANCE
# Extraction of the routed top read 0.202 fF/um on M4 and 0.210 fF/um on M6 for nets routed mostly on one of
# them, where the platform has 0.189 and 0.176, probably because of the wide M6 straps. The estimate takes the
# extracted values. Extraction also read less resistance on M2 and M3 (32 ohm/um), which is not taken over,
# because it puts the coupling capacitance of a straight wire at one end and then reads the wire slower.
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.02E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.10E-01

# SETUP MARGIN
# The repair at global route keeps 30 ps of setup slack, because extraction reads a straight wire slower than this
# estimate. Along a channel chain of repeaters the difference is about 22 ps, and up to 35 ps on the worst.
set ::env(SETUP_SLACK_MARGIN) 30

# CLOCK BALANCE ON A GLOBAL ROUTE
# The tree stage aligns the taps on placement estimates, which had the top registers about 20 ps later than
# extraction put them (design review T26). The global route's estimate came within 1 ps of extraction on a clock
# net, so the taps are aligned again here on a global route of their own, each change routed incrementally. The new
# delay buffers are legalized, and the flow's own global route then starts from the balanced tree.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
estimate_parasitics -global_routing
global_route -start_incremental
set ::clock_balance_parasitics global_routing
source $::env(PROJECT_ROOT)/flow/ptr_top/clock_balance.tcl
detailed_placement
global_route -end_incremental

# The database edits above leave the estimator holding invalid parasitics, which a global-routing estimate does not
# clear, and the flow's repair_design then stops (EST-0104). A placement estimate clears them, and the flow estimates
# its own global route next.
estimate_parasitics -placement
