set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM OUTLINES
# The bank view has no macros, so their outlines are read from the bank's own database.
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $::env(IR_BANK_ODB)
set bank_block [[$bank_db getChip] getBlock]
set bank_dbu [$bank_block getDbUnitsPerMicron]
set srams {}
foreach inst [$bank_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($bank_dbu)}}]
  }
}
odb::dbDatabase_destroy $bank_db
set sram_power [expr {$::env(IR_SRAM_MW) * 1e-3}]
set logic_power [expr {$bank_power - [llength $srams] * $sram_power}]
if {[llength $srams] == 0 || $logic_power < 0} {
  error "bank power of $::env(IR_BANK_MW) mW does not cover [llength $srams] SRAMs at $::env(IR_SRAM_MW) mW"
}

# TAP CELLS
# A tap is a cell with one M5 pin on one rail. It stands for a point where the bank draws current from its strap,
# and it exists only in this session. The cells come from a LEF, because the timer crashes on an instance of a
# master made through odb.
set tap_lef $::env(IR_REPORTS)/ir_taps.lef
set out [open $tap_lef w]
foreach net {VDD VSS} {
  puts $out "MACRO ir_tap_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $out "    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net\nEND ir_tap_$net"
}
puts $out "END LIBRARY"
close $out
read_lef -library $tap_lef
set tap_size [expr {round(0.12 * $dbu)}]
foreach net {VDD VSS} {
  set taps($net) [[ord::get_db] findMaster ir_tap_$net]
}

# Bank coordinates to top coordinates, for the orientations that the floorplan uses.
proc to_top {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
    default { error "[$inst getName] has orientation [$inst getOrient]" }
  }
}

# TAPS ALONG THE STRAPS
# Taps stand every four rows along each M5 pin of a bank. The bank's logic power is shared by all of a rail's taps,
# and each SRAM's power by the taps over its outline.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {4 * $row_height}]
set count 0
foreach entry [bank_instances $block] {
  lassign $entry bank_name bank
  set_pdnsim_inst_power -inst $bank_name -power 0.0
  foreach net {VDD VSS} {
    set points {}
    set per_sram [lrepeat [llength $srams] 0]
    foreach pin [[[$bank getMaster] findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {set y [expr {$y + $step}]} {
          set inside -1
          for {set index 0} {$index < [llength $srams]} {incr index} {
            lassign [lindex $srams $index] left bottom right top
            if {$x >= $left * $dbu && $x <= $right * $dbu && $y >= $bottom * $dbu && $y <= $top * $dbu} {
              set inside $index
              lset per_sram $index [expr {[lindex $per_sram $index] + 1}]
              break
            }
          }
          lappend points [list {*}[to_top $bank $x $y] $inside]
        }
      }
    }
    if {[lsearch -exact $per_sram 0] >= 0} {
      error "$bank_name has an SRAM with no $net strap over it"
    }
    foreach point $points {
      lassign $point x y inside
      set power [expr {$logic_power / [llength $points]}]
      if {$inside >= 0} {
        set power [expr {$power + $sram_power / [lindex $per_sram $inside]}]
      }
      set tap [odb::dbInst_create $block $taps($net) ir_tap_[incr count]]
      $tap setLocation [expr {$x - $tap_size / 2}] [expr {$y - $tap_size / 2}]
      $tap setPlacementStatus FIRM
      [$tap findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst [$tap getName] -power $power
    }
  }
}
utl::info FLW 970 "Spread the current of 8 banks, each with [llength $srams] SRAMs, over $count taps on their M5 pins."
