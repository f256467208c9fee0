source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_split.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_delay.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design touchup_start.odb touchup_start.sdc

set block [ord::get_db_block]
set before [eco_cells $block]

# GLOBAL ROUTES
remove_fillers
eco_global_route
global_route -start_incremental

# REPAIR ON THE ROUND'S EXTRACTION
# The ECO round repaired the nets it changed on placement estimates, and its extraction left a few slew and hold
# misses. Here every net is extracted, so the hold margin is small. The bank views give each input a slew limit and
# each output a load limit, so that the repair also takes the top's nets at the bank pins.
estimate_parasitics -placement
eco_read_extraction $::env(RESULTS_DIR)/touchup_start.spef
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20

# SLEW BY SPLITTING
# The slew repair left a few nets over the limit, among them a BUFx10 that drives 47 loads. Each net that still
# has a load over the limit gets its farther half of loads behind a new buffer.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set split_master [[ord::get_db] findMaster $::env(TOUCHUP_SPLIT_CELL)]
set split_nets {}
# Every line that names a miss must be read, and as many as the timer counts, or the session stops.
set violators 0
foreach line [split $slew_report "\n"] {
  if {[string first VIOLATED $line] < 0} {
    continue
  }
  if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    utl::error FLW 911 "Cannot read the slew report line: $line"
  }
  incr violators
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set split_nets [$net getName] $net
}
if {$violators != [sta::max_slew_violation_count]} {
  utl::error FLW 912 "Read $violators slew misses in the report, and the timer counts [sta::max_slew_violation_count]."
}
set split_count 0
dict for {name net} $split_nets {
  eco_split_far_loads $block $net $split_master touchup_split_$split_count
  incr split_count
}
utl::info FLW 960 "Split $split_count nets over the slew limit."
estimate_parasitics -placement
eco_read_extraction $::env(RESULTS_DIR)/touchup_start.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc

# CLOCK BALANCE BY THRESHOLD SWAPS
# The late leaves and branches of the tree go to SLVT twins, which keep every wire. Where a leaf that comes
# earlier leaves an order input short of setup, the data cells on that path get their SLVT twins too.
source $::env(PROJECT_ROOT)/flow/ptr_top/clock_vt_trim.tcl

# The trim's swaps leave their nets marked for estimation while the extraction stands, and the resizer then stops
# with EST-0104, so the parasitics are set up again first.
estimate_parasitics -placement
eco_read_extraction $::env(RESULTS_DIR)/touchup_start.spef
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence vt_swap -setup_margin $::env(TOUCHUP_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max

report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min

# HOLD AT THE PIN
# The repair can leave an endpoint (RSZ-0064), as it left an ingress register that an order port reaches through
# the valid fanout with 47 ps of setup to spare.
eco_delay_pins $block $::env(TOUCHUP_DELAY_CELL) $::env(TOUCHUP_DELAY_SETUP) 0 touchup_delay 958
estimate_parasitics -placement
eco_read_extraction $::env(RESULTS_DIR)/touchup_start.spef
report_worst_slack -min
report_worst_slack -max

# THRESHOLD TWINS
# A cell that only took its other threshold keeps its footprint, pins and place, so its nets keep their wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] old_master location
  set master [[$inst getMaster] getName]
  if {$master ne $old_master && $location eq [$inst getLocation] &&
      [regsub {_ASAP7_75t_S?L$} $master {}] eq [regsub {_ASAP7_75t_S?L$} $old_master {}]} {
    dict set before $name [list $master $location]
  }
}

# LEGALIZATION
set changed [eco_legalize $block $before]
utl::info FLW 956 "Touch-up changed or added [llength $changed] cells."

# REROUTE
eco_reroute_global $block [eco_touched_nets $changed] 957
