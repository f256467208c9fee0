# EXTRACTION OF A ROUTED DATABASE
proc eco_write_extraction {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# FUNCTIONAL TIMING AT THE START
proc eco_start_timing {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# CAPTURE FLOP SWAPS
proc eco_swap_capture_flops {block file} {
  set list [open $file]
  while {[gets $list line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 978 "Capture flop swap $line failed."
    }
  }
  close $list
}

# SETUP REPAIR WITH REGISTERS HELD
# Pin swaps, cloning and buffering are left out, because a change list carries masters only. Hold is then reported
# on the flow constraints, with scan enable free.
proc eco_round_repair {func_sdc flow_sdc} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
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

  read_sdc $flow_sdc
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}

# WORST SLACK AT A CELL'S OUTPUTS
# The property is slack_max or slack_min. Returns ps, or 1e30 where no output is timed.
proc eco_output_slack {inst property} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# OLD FOOTPRINTS BACK
# A swap-only repair can still upsize a cell. A new footprint would need routing, so such a cell gets its master
# from before back.
proc eco_restore_footprints {block before} {
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set old_master [$db findMaster [lindex [dict get $before [$inst getName]] 0]]
    if {[[$inst getMaster] getWidth] != [$old_master getWidth]} {
      $inst swapMaster $old_master
    }
  }
}

# CHANGES
# {name master} for each instance whose master differs from before. An instance missing from before fails the
# session, under added_id where one is given.
proc eco_changes {block before {added_id ""}} {
  set changes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$added_id ne "" && ![dict exists $before $name]} {
      utl::error FLW $added_id "The repair added $name, which the change list cannot carry."
    }
    if {[lindex [dict get $before $name] 0] ne $master} {
      lappend changes [list $name $master]
    }
  }
  return $changes
}

# CHANGE LIST
# One line for each of the changes above. Returns the count.
proc eco_write_changes {file block before {added_id ""}} {
  set changes [eco_changes $block $before $added_id]
  set list [open $file w]
  foreach change $changes {
    puts $list $change
  }
  close $list
  return [llength $changes]
}

# Returns {name inst master} for each line of a change list.
proc eco_read_changes {block file message_id} {
  set changes {}
  set list [open $file]
  while {[gets $list line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW $message_id "Change $line names no instance or master."
    }
    lappend changes [list $name $inst $master]
  }
  close $list
  return $changes
}

# CLOCK NET RULES
# The tree builder gives the clock nets a non-default rule of double spacing. A router session that starts from the
# routed database held their wires to that rule again and found 1,702 to 2,752 spacing markers on M1 and M2 of the
# top after its first iteration, where the flow's own route had ended clean. With the rules cleared and nothing
# changed, the same first iteration found none. The rules come off before each ECO route, so that the wires keep
# their shapes and the nets that the round touches are routed at the technology's spacing, to which sign-off holds
# every net.
proc eco_clear_net_rules {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 939 "Cleared the non-default rule of $cleared nets before the ECO route."
}

# REROUTE
# The touched nets (a dict of name to net) lose their wires and are routed again globally, and the result is written
# to eco_global_route.odb, which flow/common/eco_detail.tcl then routes in sessions of its own.
proc eco_reroute_global {block touched message_id} {
  eco_clear_net_rules $block
  eco_destroy_wires [dict values $touched]
  utl::info FLW $message_id "Rerouting [dict size $touched] nets."
  global_route -end_incremental -resistance_aware
  orfs_write_db $::env(RESULTS_DIR)/eco_global_route.odb
}
