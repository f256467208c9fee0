source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl
read_db $::env(POWER_SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# BUMP GRID
# A bump column stands over every channel and two more over every bank, so the column pitch is a third of the
# bank pitch. Rows are 35 um apart about the spine center. VDD and VSS alternate in both directions, which puts
# each rail's nearest bumps on the diagonal.
set pad 16.0
set row_pitch 35.0
set north {}
set spine_top $die_height
set spine_bottom 0.0
foreach entry [bank_instances $block] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$box yMin] * 2 > [$die yMax]} {
    lappend north [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
  }
}
set north [lsort -real -index 0 $north]
if {[llength $north] != 4} {
  error "expected four banks in the north row, found [llength $north]"
}
set first_channel [expr {([lindex $north 0 1] + [lindex $north 1 0]) / 2}]
set column_pitch [expr {([lindex $north 1 0] - [lindex $north 0 0]) / 3}]
set spine_center [expr {($spine_top + $spine_bottom) / 2}]

set columns {}
for {set index -20} {$index <= 20} {incr index} {
  set x [expr {$first_channel + $index * $column_pitch}]
  if {$x - $pad / 2 >= 0 && $x + $pad / 2 <= $die_width} {
    lappend columns [list $index $x]
  }
}
set rows {}
for {set index -20} {$index <= 20} {incr index} {
  set y [expr {$spine_center + $index * $row_pitch}]
  if {$y - $pad / 2 >= 0 && $y + $pad / 2 <= $die_height} {
    lappend rows [list $index $y]
  }
}

# STRAPS UNDER EACH PAD
# Each bump feeds its rail on every M9 strap of that rail that its pad covers, at the pad center and 6 um to
# either side along the strap, so that the contact is spread over the pad as the bump spreads it.
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  set points($net) {}
  set bumps($net) 0
}
foreach column $columns {
  lassign $column column_index x
  foreach row $rows {
    lassign $row row_index y
    set net [expr {($column_index + $row_index) % 2 == 0 ? "VDD" : "VSS"}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) <= $pad / 2 && $bottom <= $y - 6 && $y + 6 <= $top} {
        foreach offset {-6 0 6} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
        incr found
      }
    }
    if {$found == 0} {
      error "no $net strap on M9 under the bump at ($x, $y)"
    }
    incr bumps($net)
  }
}

# SOURCES FILE
set out [open $::env(POWER_SOURCES_OUT) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join $points($net) ",\n  "],"
  puts $out "\]"
}
close $out
puts "power sources: [llength $columns] columns and [llength $rows] rows of bumps at [format %.2f $column_pitch] x $row_pitch um"
puts "power sources: $bumps(VDD) VDD bumps with [llength $points(VDD)] points, $bumps(VSS) VSS bumps with [llength $points(VSS)] points"
