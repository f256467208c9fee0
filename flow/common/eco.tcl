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
