# LIMITS
set max_touched_pct 3.0
set max_slvt_pct 28.0

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL eco round: $message"
}

# DATABASES
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(ECO_FINAL)
set final [[$final_db getChip] getBlock]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [[$start_db getChip] getBlock]

# SYNTHESIZED CELLS
# The share is counted against the master's cells of synthesis, which are fewer than the routed ones.
set netlist [open $::env(ECO_SYNTH)]
set synth_cells 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*[A-Za-z]\w*_ASAP7_75t_[A-Z]+\s} $line]} {
    incr synth_cells
  }
}
close $netlist
if {$synth_cells == 0} {
  fail "no cells found in $::env(ECO_SYNTH)"
  set synth_cells 1
}

# INSTANCES
# Fill, decaps and taps are left out, because every round removes and places fill again.
proc instance_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  switch [$master getType] {
    CORE_SPACER {return fill}
    CORE_WELLTAP {return tap}
  }
  return cell
}

proc cells_of {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set class [instance_class $inst]
    if {$class eq "fill"} {
      continue
    }
    dict set cells [$inst getName] [list $class [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc base_and_vt {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return [list $master {}]
}

set before [cells_of $start]
set after [cells_of $final]

# TOUCHED CELLS
set kinds {added removed resized vt_swapped moved}
foreach kind $kinds {
  set touched($kind) {}
}
dict for {name record} $after {
  if {![dict exists $before $name]} {
    lappend touched(added) $name
    continue
  }
  lassign [dict get $before $name] - old_master old_location old_orient
  lassign $record - new_master new_location new_orient
  if {$old_master ne $new_master} {
    lassign [base_and_vt $old_master] old_base old_vt
    lassign [base_and_vt $new_master] new_base new_vt
    if {$old_base eq $new_base && $old_location eq $new_location && $old_orient eq $new_orient} {
      lappend touched(vt_swapped) $name
    } else {
      lappend touched(resized) $name
    }
  } elseif {$old_location ne $new_location || $old_orient ne $new_orient} {
    lappend touched(moved) $name
  }
}
dict for {name record} $before {
  if {![dict exists $after $name]} {
    lappend touched(removed) $name
  }
}

set total 0
foreach kind $kinds {
  set count [llength $touched($kind)]
  incr total $count
  puts [format "eco round: %-10s %5d cells" $kind $count]
}
set touched_pct [expr {100.0 * $total / $synth_cells}]
puts [format "eco round: touched %d cells, %.2f%% of the %d synthesized cells (limit %.1f%%)" \
  $total $touched_pct $synth_cells $max_touched_pct]
if {$touched_pct > $max_touched_pct} {
  fail [format "the round touched %.2f%% of the master's cells" $touched_pct]
}
if {[info exists ::env(ECO_TOUCHED_LIST)]} {
  set list [open $::env(ECO_TOUCHED_LIST) w]
  foreach kind $kinds {
    foreach name [lsort $touched($kind)] {
      puts $list "$kind $name"
    }
  }
  close $list
}

# SLVT SHARE
# Counted as check-targets counts it: standard cells, without macros, taps, fill and decaps.
proc slvt_share {cells} {
  set logic 0
  set slvt 0
  dict for {name record} $cells {
    lassign $record class master
    if {$class ne "cell"} {
      continue
    }
    incr logic
    if {[lindex [base_and_vt $master] 1] eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $logic]
}
lassign [slvt_share $before] slvt_before logic_before
lassign [slvt_share $after] slvt_after logic_after
set slvt_pct [expr {$logic_after ? 100.0 * $slvt_after / $logic_after : 100.0}]
puts [format "eco round: SLVT %d of %d cells before (%.2f%%), %d of %d after (%.2f%%, limit %.1f%%)" \
  $slvt_before $logic_before [expr {100.0 * $slvt_before / $logic_before}] $slvt_after $logic_after $slvt_pct \
  $max_slvt_pct]
if {$slvt_pct > $max_slvt_pct} {
  fail [format "SLVT is %.2f%% of the cells" $slvt_pct]
}

# SRAM PLACEMENT
set macros 0
dict for {name record} $before {
  if {[lindex $record 0] ne "macro"} {
    continue
  }
  incr macros
  if {![dict exists $after $name]} {
    fail "macro $name is gone"
  } elseif {[dict get $after $name] ne $record} {
    fail "macro $name changed: [lrange $record 1 end] became [lrange [dict get $after $name] 1 end]"
  }
}
puts "eco round: $macros macros compared"
if {$macros == 0} {
  fail "the start database has no macros"
}

# POWER GRID
# Every special wire of the supply nets, by layer or via and box.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set kind [$via getName]
        } else {
          set kind [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set grid_before [grid_shapes $start]
set grid_after [grid_shapes $final]
puts "eco round: [llength $grid_before] supply shapes before, [llength $grid_after] after"
if {[llength $grid_before] == 0} {
  fail "the start database has no supply shapes"
}
if {$grid_before ne $grid_after} {
  set missing 0
  set index [dict create]
  foreach shape $grid_after {
    dict set index $shape 1
  }
  foreach shape $grid_before {
    if {![dict exists $index $shape]} {
      incr missing
    }
  }
  fail "the power grid changed: $missing of its shapes are no longer where they were"
}

# VERDICT
if {[llength $failures] > 0} {
  puts "eco round check: FAIL"
  exit 1
}
puts "eco round check: PASS"
