# CAPTURE FLOPS
# A register whose D input is short of the round's setup margin at SS may go to SLVT, whose lower setup time was
# worth 8 ps on the maintenance read registers at 900 MHz. At FF, with scan enable free so that the shift paths
# count, a swap is kept only where every hold path into and out of the register keeps ROUND_FLOP_HOLD ps. Each corner
# has a session of its own, as sign-off times them. The 870 MHz bank's ECO round and the 900 MHz rounds call it
# through the capture_flops macro of the Makefile.
set corner $::env(CAPTURE_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CAPTURE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
# CAPTURE_FUNC_SDC is the functional mode's constraints and CAPTURE_FLOW_SDC the flow's, with scan enable free.
if {$corner eq "slow"} {
  read_sdc $::env(CAPTURE_FUNC_SDC)
} else {
  read_sdc $::env(CAPTURE_FLOW_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(CAPTURE_SPEF)
report_worst_slack -max
report_worst_slack -min
set db [ord::get_db]

# The paths of one search are read before the next, which frees them.
proc worst_hold {name} {
  set worst 1e9
  foreach direction {-to -from} {
    foreach path [find_timing_paths -path_delay min $direction [get_cells $name] -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

if {$corner eq "slow"} {
  # CANDIDATES AT SS
  set list [open $::env(CAPTURE_LIST) w]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $::env(ROUND_SETUP_MARGIN)] {
    set pin [$path pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[get_property $pin lib_pin_name] eq "D" && [string match SDFH*_L [[$inst getMaster] getName]]} {
      puts $list [get_full_name [$pin instance]]
      incr count
    }
  }
  close $list
  utl::info FLW 975 "$count capture flops are short of the setup margin."
} else {
  # HOLD AT FF
  set list [open $::env(CAPTURE_LIST)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  set swapped {}
  foreach name $names {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set old [$inst getMaster]
    $inst swapMaster [$db findMaster [regsub {_L$} [$old getName] _SL]]
    lappend swapped [list $name $inst $old]
  }
  set kept [open $::env(CAPTURE_KEPT) w]
  set count 0
  foreach entry $swapped {
    lassign $entry name inst old
    set hold [worst_hold $name]
    if {$hold < $::env(ROUND_FLOP_HOLD)} {
      $inst swapMaster $old
      utl::info FLW 976 [format "%s stays LVT, hold %.1f ps." $name $hold]
    } else {
      puts $kept [list [$inst getName] [[$inst getMaster] getName]]
      incr count
    }
  }
  close $kept
  utl::info FLW 977 "$count of [llength $names] capture flops go to SLVT."
  report_worst_slack -min
}
