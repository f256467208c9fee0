# The rounds read only routed databases, whose clock tree is built, so the port delays count from the mean clock
# arrival at the registers even where the final report reads this file before anything else sets the flag.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/ptr_top_func_900.sdc

# SCAN ENABLE
# Released, so that the final report also times the shift paths (QN to SI).
unset_case_analysis [get_ports scan_en]

# The tester settles scan_en long before a capture edge, so only its fanout tree needs a share of the period.
set_input_delay {*}$core_clock -max [expr {0.1 * $clk_period}] [get_ports scan_en]
