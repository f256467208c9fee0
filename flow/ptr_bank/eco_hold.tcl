# HOLD TOUCH-UP ON THE ROUTED BANK
# The ECO round repairs hold on its estimate before it routes the whole bank again. On the bank of run record "Layout
# repairs 6" the extraction after that route read -5.51 ps at FF on 12 shift paths (QN to SI) that the estimate had
# held at +10 ps, twice, once with the re-fed clock nets on the old extraction and once on their estimate. Here the
# routed bank is timed on its own extraction, with scan enable free so that the shift paths count, and each register
# data pin short of the margin gets a delay buffer of its own (eco_delay_pins). Only the nets of the new buffers and
# of the cells that legalization moves are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_split.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_delay.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design hold_start.odb hold_start.sdc

set block [ord::get_db_block]
set before [eco_cells $block]

# GLOBAL ROUTES
remove_fillers
eco_global_route
global_route -start_incremental

# HOLD AT THE PINS
estimate_parasitics -placement
eco_read_extraction $::env(RESULTS_DIR)/hold_start.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_worst_slack -max
report_worst_slack -min
set delayed [eco_delay_pins $block $::env(HOLD_DELAY_CELL) $::env(HOLD_DELAY_SETUP) $::env(ECO_HOLD_MARGIN) \
  hold_delay 929]
if {$delayed == 0} {
  utl::error FLW 954 "No register data pin is short of the hold margin, so the touch-up has nothing to do."
}
estimate_parasitics -placement
eco_read_extraction $::env(RESULTS_DIR)/hold_start.spef
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
read_sdc $::env(PROJECT_ROOT)/constraints/ptr_bank_func.sdc
report_worst_slack -max

# LEGALIZATION
set changed [eco_legalize $block $before]
utl::info FLW 968 "Hold touch-up changed or added [llength $changed] cells."

# REROUTE
eco_reroute_global $block [eco_touched_nets $changed] 969
