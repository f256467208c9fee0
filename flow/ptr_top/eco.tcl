source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_split.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BESIDE WIDE STRAPS
# The pin placer kept one track clear of each supply strap at the die edge, but a strap of 0.544 um needs 0.072 um
# to the next wire, so a pin on the first free track broke M6 spacing that the router cannot mend. Such a pin
# moves to the nearest track that keeps that spacing and two tracks from every other pin on its layer.
# The LEF's spacing tables ask 0.072 um beside any wire wider than 0.033 um on M4 to M7.
set wide_spacing [expr {round(0.072 * $dbu)}]

proc gap {low high other_low other_high} {
  return [expr {max($other_low - $high, $low - $other_high)}]
}

set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list $term $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Only pins on the west and east edges run along horizontal straps, which is where the spacing was broken.
proc strap_conflict {layer x_low x_high low high} {
  global straps wide_spacing
  foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
    lassign $strap sx_low sy_low sx_high sy_high
    if {$sx_high >= $x_low && $sx_low <= $x_high && [gap $low $high $sy_low $sy_high] < $wide_spacing} {
      return 1
    }
  }
  return 0
}

proc pin_conflict {layer term low high} {
  global pins
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  foreach entry [dict get $pins $layer] {
    lassign $entry other_term other_pin x_low other_low x_high other_high
    if {$other_term ne $term && [gap $low $high $other_low $other_high] < 2 * $pitch - ($high - $low)} {
      return 1
    }
  }
  return 0
}

# A moved pin's entry takes its new place at once, so that a later pin is not moved onto it.
set moved {}
foreach layer [dict keys $pins] {
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set entries [dict get $pins $layer]
  for {set index 0} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] term pin x_low low x_high high
    if {$x_low > [$die xMin] && $x_high < [$die xMax]} {
      continue
    }
    if {![strap_conflict $layer $x_low $x_high $low $high]} {
      continue
    }
    set found 0
    for {set step 1} {$step <= 400 && !$found} {incr step} {
      foreach direction {1 -1} {
        set new_low [expr {$low + $direction * $step * $pitch}]
        set new_high [expr {$high + $direction * $step * $pitch}]
        if {![strap_conflict $layer $x_low $x_high $new_low $new_high] &&
            ![pin_conflict $layer $term $new_low $new_high]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      utl::error FLW 950 "No free track for pin [$term getName] beside its strap."
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x_low $new_low $x_high $new_high
    $pin setPlacementStatus $status
    lset entries $index [list $term $pin $x_low $new_low $x_high $new_high]
    dict set pins $layer $entries
    lappend moved $term
    utl::info FLW 951 [format "Moved pin %s on %s by %.3f um." [$term getName] $layer \
      [expr {($new_low - $low) / double($dbu)}]]
  }
}
utl::info FLW 952 "Moved [llength $moved] pins clear of the straps."

# CELLS BEFORE THE REPAIR
set before [eco_cells $block]

# GLOBAL ROUTES
remove_fillers
eco_global_route
global_route -start_incremental

# CLOCK TRIM
# Leaves that the routed clock reaches early are delayed on the extraction, ahead of the repair, so that hold is
# repaired after the trim. The trim is off (ECO_CLOCK_TRIM = 0) because its delay buffers at the leaf inputs in the
# spine center left 1,026 routing violations that the router could not mend.
if {$::env(ECO_CLOCK_TRIM)} {
  estimate_parasitics -placement
  eco_read_extraction $::env(RESULTS_DIR)/eco_start.spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc
  source $::env(PROJECT_ROOT)/flow/ptr_top/clock_trim.tcl
}

# REPAIR
# The report and AXI inputs cross the center channels from the die edge to the spine. The slew repair mends what
# the repeaters at placement left.
eco_repair $::env(RESULTS_DIR)/eco_start.spef $::env(PROJECT_ROOT)/constraints/ptr_top_func.sdc \
  $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc

# LEGALIZATION
set changed [eco_legalize $block $before]
utl::info FLW 953 "ECO changed or added [llength $changed] cells."

# REROUTE
# The moved pins' nets are routed again with those of the changed cells.
set touched {}
foreach term $moved {
  dict set touched [[$term getNet] getName] [$term getNet]
}
eco_reroute_global $block [eco_touched_nets $changed $touched] 954
