source $::env(SCRIPTS_DIR)/load.tcl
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
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# GLOBAL ROUTES
# The database holds detailed wires but no global routes, so a full global route comes first: without it the
# router's callbacks stop the resizer.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -resistance_aware
global_route -start_incremental

# ROUTED PARASITICS
# The extraction is read after the estimate, so that it stands for every net the repair leaves alone.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# SLEW
# The report and AXI inputs cross the center channels from the die edge to the spine, and the global route's
# estimate left some of those wires with a single driver at the pin.
repair_design -slew_margin 10

# SETUP
# Setup is repaired in functional mode, where scan_en is held at 0. Repaired nets are estimated from placement
# until they are routed again, so the margin is wide. Setup repair only swaps threshold voltage and sizes up,
# because its buffering reads global routes that incremental routing has not brought up to date (RSZ-0074).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ptr_top_func.sdc
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" -repair_tns 100
report_worst_slack -max

# HOLD
# The flow's constraints come back for hold, so that the shift paths are repaired too.
read_sdc $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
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
utl::info FLW 953 "ECO changed or added [llength $changed] cells."

# WIRES OF TOUCHED NETS
set touched {}
foreach term $moved {
  dict set touched [[$term getNet] getName] [$term getNet]
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 954 "Rerouting [dict size $touched] nets."
global_route -end_incremental -resistance_aware

# DETAILED ROUTE AND FILL
# The router can stop on a pin that it finds no access point for (DRT-1231), next to the changes. That pin's
# instance's nets lose their wires as well, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  # The router prints the name as the database holds it, with its brackets escaped.
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "$message: no instance for $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 955 "No access point on $pin_name; its instance's nets are routed again."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
