source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl
source $::env(PROJECT_ROOT)/flow/ptr_top/bank_rows.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_split.tcl

# BANK OUTPUT BUFFERS
# A bank's view allows each output its own wire and the 5 fF of the bank's budget. The resizer counts only the load
# behind a driver against that limit, while the timer and sign-off add the pin's own capacitance, so the repair left
# long top nets on bank outputs (up to 100 um at placement). Each bank output whose loads are not one cell close by
# gets a buffer at the spine edge in front of its pin, which takes over every load. The buffers are held from the
# resizer, which would otherwise remove them where the estimate sees no gain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(BANK_OUTPUT_BUFFER_CELL)]
set reach [expr {$::env(BANK_OUTPUT_REACH) * $dbu}]
lassign [bank_rows_spine] spine_bottom spine_top
set buffers {}
set kept 0
foreach entry [bank_instances $block] {
  lassign $entry bank_name bank
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set loads {}
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      lappend loads $other
      lassign [$other getAvgXY] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    set ports [$net getBTerms]
    if {[llength $loads] + [llength $ports] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [llength $ports] == 0 && $far <= $reach} {
      incr kept
      continue
    }

    set name bank_out_[regsub -all {[^A-Za-z0-9_]} ${bank_name}_[[$iterm getMTerm] getName] _]
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set y [expr {$pin_y > ($spine_bottom + $spine_top) / 2 ? $spine_top - [$master getHeight] : $spine_bottom}]
    set buffer [eco_buffer_loads $block $net [concat $loads $ports] $master $name ${name}_net $x $y]
    lappend buffers $buffer
  }
}
# Global connection skips a held cell, so the supplies are joined first.
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 964 "Buffered [llength $buffers] bank outputs at their pins, $kept left with one load within\
  $::env(BANK_OUTPUT_REACH) um."
