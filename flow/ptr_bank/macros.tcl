# SRAMS BY SUB-BANK
# Each sub-bank's macros are found by master and grouped under the sub-bank instance that holds them.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      regexp {^(.*)\.[^.]+\.g_pair\[([01])\]\.g_half\[([01])\]\.u_macro$} $name -> sub_bank pair half
      set slot [expr {$pair == 0 ? $half : 3 + $half}]
    }
    fakeram_256x64 {
      regexp {^(.*)\.[^.]+\.u_macro$} $name -> sub_bank
      set slot 2
    }
    default {
      continue
    }
  }
  dict set columns $sub_bank $slot [$inst getName]
}

set sub_banks [lsort -dictionary [dict keys $columns]]
if {[llength $sub_banks] != 2 || [llength [concat {*}[dict values $columns]]] != 20} {
  utl::error FLW 910 "Expected two sub-banks of five SRAMs, found: $columns"
}

# COLUMNS
# Sub-bank 0 stands along the west edge and sub-bank 1 along the east edge. From the spine edge up:
# pair 0 (rows 0 to 127), the limit RAM, pair 1. Every macro keeps its outer side on the core edge
# and turns its pins, which lie on one long side, toward the logic in the middle.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set row_height 0.27
set spacing 0.54

foreach sub_bank $sub_banks side {west east} {
  set y [expr {[$core yMin] / double($dbu)}]
  foreach slot {0 1 2 3 4} {
    set name [dict get $columns $sub_bank $slot]
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$side eq "west"} {
      place_macro -macro_name $name -location [list $core_west $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr {$core_east - $width}] $y] -orientation R0
    }
    set y [expr {$row_height * ceil(($y + $height + $spacing) / $row_height - 1e-6)}]
  }
}
