source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set before [eco_cells $block]

# EXTRACTION
# No parasitics are estimated, so every net, resized cells' nets included, is timed on the extraction of the
# round's start database.
eco_read_extraction $::env(RESULTS_DIR)/eco_start.spef

# CAPTURE FLOPS
# Chosen by capture_flops.tcl at SS and FF in sessions of their own. A swap keeps the footprint and the pins.
set db [ord::get_db]
set list [open $::env(RESULTS_DIR)/capture_flops.txt]
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 978 "Capture flop swap $line failed."
  }
}
close $list

# GLOBAL ROUTES
# Only for the router's callbacks during the repair.
eco_global_route

# SETUP AT 900 MHZ
# Other registers are held, so that the shift paths (QN to SI) keep their hold slack. Pin swaps, cloning and
# buffering are left out, because the change list below carries masters only.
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

# LONG READ-DATA NETS
# Register-file outputs whose nets span more than ROUND_REPEATER_SPAN um and whose slack is still under the margin
# get a repeater in the apply session. The pair of register files at the far end of sub-bank 1's column reads over
# about 120 um of wire into the mux, and sizing cannot shorten that.
set dbu [$block getDbUnitsPerMicron]
set repeaters [open $::env(RESULTS_DIR)/read_data_nets.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    set box [[$iterm getNet] getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$slack ne "" && $slack < $::env(ROUND_SETUP_MARGIN) && $span > $::env(ROUND_REPEATER_SPAN)} {
      puts $repeaters [[$iterm getNet] getName]
      incr count
    }
  }
}
close $repeaters
utl::info FLW 979 "$count read-data nets get a repeater."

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
