source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
load_design eco_start.odb eco_start.sdc

# GLOBAL ROUTES AND EXTRACTION
# The global routes only serve the router's callbacks. No parasitics are estimated, so every net, resized cells'
# nets included, is timed on the extraction of the routed 870 MHz database.
eco_global_route
eco_read_extraction $::env(RESULTS_DIR)/eco_start.spef

set block [ord::get_db_block]
set before [eco_cells $block]

# SETUP AT 900 MHZ
# Registers are held, so that the shift paths (QN to SI) keep their hold slack. Pin swaps, cloning and buffering
# are left out, because the change list below carries masters only.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ptr_bank_func_900.sdc
report_worst_slack -max
report_tns
set_dont_touch [all_registers -cells]
repair_timing -setup -setup_margin $::env(ROUND_SETUP_MARGIN) -sequence "vt_swap,sizeup" -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -repair_tns 100
unset_dont_touch [all_registers -cells]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout}

# HOLD WITH SCAN ENABLE FREE
read_sdc $::env(PROJECT_ROOT)/flow/ptr_bank_900/flow.sdc
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# CHANGE LIST
# The resizer removes the detailed wires of every net on a cell that it swaps, so the changes are written out and
# applied to the routed database in a session of their own.
set changes [open $::env(RESULTS_DIR)/round_changes.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    utl::error FLW 960 "The repair added $name, which the change list cannot carry."
  }
  if {[lindex [dict get $before $name] 0] ne $master} {
    puts $changes [list $name $master]
    incr count
  }
}
close $changes
utl::info FLW 961 "Chose $count master changes."
