# LOAD SPLIT
# The half of a net's loads farthest from its driver moves behind a new buffer placed at their centre. Returns the
# buffer.
proc eco_split_far_loads {block net master name} {
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found driver_x driver_y
  }
  if {$driver_x eq ""} {
    return NULL
  }

  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  if {[llength $ranked] < 2} {
    set far $ranked
  } else {
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
  }
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }

  set buffer [odb::dbInst_create $block $master $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 959 [format "Split %s: %d of its %d loads behind %s." [$net getName] [llength $far] \
    [llength $ranked] $name]
  return $buffer
}
