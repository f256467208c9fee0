# The bank rows (channels and edge strips) carry a blockage each from the floorplan. The global placer ignores
# a soft blockage and filled the center channels with the report and AXI logic, and the legalizer spills the
# dense spine into them. Both are run with the blockages hard, and the repair buffers in the channels are held.
proc bank_rows_set {soft} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block {*}$region]
    if {$soft} {
      $blockage setSoft
    }
  }
}

proc bank_rows_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH} || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# The spine lies between the south and north bank rows, in database units.
proc bank_rows_spine {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bottom [$die yMin]
  set top [$die yMax]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$die yMin]} {
      set bottom [$box yMax]
    } else {
      set top [$box yMin]
    }
  }
  return [list $bottom $top]
}

# Moves a cell from a bank row to the spine edge next to it, for the legalizer to settle.
proc bank_rows_to_spine {inst} {
  lassign [bank_rows_spine] bottom top
  lassign [$inst getLocation] x y
  if {$y < $bottom} {
    $inst setLocation $x $bottom
  } else {
    $inst setLocation $x [expr {$top - [[$inst getMaster] getHeight]}]
  }
}

# Tie cells count with the repeaters, because each drives one constant output pin at the die edge. Inverters do
# not, because the logic has its own, and the placer had left some of them beside the pins.
proc is_repeater {inst} {
  return [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]
}
