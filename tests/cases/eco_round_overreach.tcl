read_db $::env(BROKEN_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT OVER BOTH LIMITS
# LVT logic cells are swapped until SLVT is 30% of the cells, which also touches far more than 3% of them.
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(0.30 * [llength $logic]) - $slvt}]
foreach inst $logic {
  if {$wanted <= 0} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr wanted -1
  }
}
puts "left to swap: $wanted"

# ONE SRAM MOVED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    puts "moved [$inst getName]"
    break
  }
}

# ONE SUPPLY WIRE REMOVED
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSWire_destroy $swire
puts "removed a special wire of VDD"

write_db $::env(BROKEN_OUT)
