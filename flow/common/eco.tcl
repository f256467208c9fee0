# CELLS
# Each instance's master and location, by instance name.
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# GLOBAL ROUTES
# A routed database holds no global routes, and without them the router's callbacks stop the resizer or, on a
# master swap, crash it (signal 11 in addDirtyNet). A full global route is therefore run before any change.
proc eco_global_route {} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -resistance_aware
}

# ROUTED PARASITICS
# The extraction is read once for each corner, so that fast hold is not timed without parasitics.
proc eco_read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

# REPAIR
# The extraction is read after the estimate, so that it stands for every net the repair leaves alone. Repaired
# nets are estimated from placement until they are routed again, so the setup margin is wide.
proc eco_repair {spef func_sdc flow_sdc} {
  estimate_parasitics -placement
  eco_read_extraction $spef
  report_worst_slack -max
  report_worst_slack -min

  # slew
  repair_design -slew_margin 10
  # 320 ps is the library's maximum transition, which sign-off holds every pin to.
  eco_split_slow_nets 320 10 BUFx12f_ASAP7_75t_L

  # Setup is repaired in functional mode, where scan_en is held at 0. With scan_en free, its paths to the
  # clock-gate test enables, which sign-off does not time in that mode, took the repair's effort. Only threshold
  # swaps and upsizing are used, because buffering reads global routes that incremental routing has not brought
  # up to date (RSZ-0074).
  set ::clock_tree_built 1
  read_sdc $func_sdc
  report_worst_slack -max
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" -repair_tns 100
  report_worst_slack -max

  # The flow's constraints come back for hold, so that the shift paths (QN to SI) are repaired too.
  read_sdc $flow_sdc
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  report_worst_slack -min
}

# NETS NEAR THE SLEW LIMIT
# repair_design judges the slew of a net on its own estimate of the wire, and left a net of 54 loads at 318.8 ps at
# FF on the bank's extraction, which the reroute took over the 320 ps limit (run record "Layout repairs 5"). After
# it, each net with an input pin whose slew, the worst of the loaded corners, is over limit (ps) less margin_percent
# has the farther half of its loads split off behind a new buffer of the given master (eco_split_far_loads,
# flow/common/eco_split.tcl). A clock net is left to the tree; a net that cannot be split fails the session. Returns
# the count of nets split.
proc eco_split_slow_nets {limit margin_percent master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set target [expr {$limit * (1.0 - $margin_percent / 100.0)}]
  set nets {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net ne "" && [get_property $pin slew_max] > $target} {
      set net [sta::sta_to_db_net $sta_net]
      if {[$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set index 0
  dict for {name net} $nets {
    while {[$block findInst eco_slew_split_$index] ne "NULL"} {
      incr index
    }
    if {[eco_split_far_loads $block $net $master eco_slew_split_$index] eq "NULL"} {
      utl::error FLW 915 "Net $name is near the slew limit but has no driver to split its loads from."
    }
  }
  utl::info FLW 916 "Split [dict size $nets] nets near the slew limit."
  return [dict size $nets]
}

# EXTRACTION WITHOUT SOME NETS
# Writes to out a copy of the SPEF file spef without the parasitics of the named nets, whose pins the round has
# changed: read after the estimate from placement, it leaves those nets on the estimate, where the old extraction
# would give them wire to pins they no longer have and none to their new ones. A net not found in the file fails the
# session.
proc eco_spef_without {spef out names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set input [open $spef]
  set output [open $out w]
  set indices {}
  set in_map 0
  set skipping 0
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set indices $index $name
      }
    } elseif {[string match "\*D_NET *" $line]} {
      set in_map 0
      set skipping [dict exists $indices [lindex $line 1]]
      if {$skipping} {
        dict unset wanted [dict get $indices [lindex $line 1]]
      }
    }
    if {!$skipping} {
      puts $output $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $input
  close $output
  if {[dict size $wanted] > 0} {
    utl::error FLW 927 "[dict size $wanted] nets are not in $spef: [dict keys $wanted]"
  }
  utl::info FLW 928 "Left the parasitics of [llength $names] nets out of the extraction."
}

# LEGALIZATION
# Cells that kept their master and location are locked, so that only new and resized cells move. Returns the
# others.
proc eco_legalize {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }

  detailed_placement

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# TOUCHED NETS
# Signal nets on the given instances, added to the dict touched (net name to net).
proc eco_touched_nets {insts {touched {}}} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
