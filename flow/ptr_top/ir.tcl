source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl

# BUMP SOURCES
# Every strap point of the sources file becomes a source of 1 um at the rail voltage.
set sources {}
set net ""
set file [open $::env(IR_SOURCES)]
foreach line [split [read $file] \n] {
  if {[regexp {^sources\.(\w+) = \[} $line -> found]} {
    set net $found
  } elseif {[regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend sources $net [list $x $y]
  }
}
close $file
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    error "$::env(IR_SOURCES) has no sources for $net"
  }
}

# Power and supply are those of the typical corner, at which sign-off judges the drop.
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
read_db $::env(IR_ODB)
# Buffers added in placement get their supply connections only in the final stage.
global_connect
read_sdc $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc
source $::env(LAYER_PARASITICS_FILE)
# Sign-off reads M8 and M9 at 0.4 ohm a square, above the extraction rules' values, so the drop is judged with it.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
estimate_parasitics -placement
file mkdir $::env(IR_REPORTS)

# BANK CURRENTS
# The bank view carries no power. Power given to the bank enters each of its supply pins at the pin's middle, so
# nearly all of a bank's current comes down through the M6 straps over its middle row, as sign-off sees it. With
# the bank's database given, the current is spread along the pins instead.
set bank_power [expr {$::env(IR_BANK_MW) * 1e-3}]
if {[info exists ::env(IR_BANK_ODB)]} {
  source $::env(PROJECT_ROOT)/flow/ptr_top/ir_banks.tcl
} else {
  foreach entry [bank_instances [ord::get_db_block]] {
    set_pdnsim_inst_power -inst [lindex $entry 0] -power $bank_power
  }
}
report_power

# STATIC IR
set supply $::env(TC_VOLTAGE)
set voltages [dict create VDD $supply VSS 0.0]
set failed {}
foreach net {VDD VSS} {
  set vsrc $::env(IR_REPORTS)/$net.vsrc
  set out [open $vsrc w]
  foreach point [dict get $sources $net] {
    puts $out [format "%.3f, %.3f, 1.0, %s" {*}$point [dict get $voltages $net]]
  }
  close $out

  set_pdnsim_net_voltage -net $net -voltage [dict get $voltages $net]
  check_power_grid -net $net -error_file $::env(IR_REPORTS)/$net.unconnected.rpt
  analyze_power_grid -net $net -vsrc $vsrc -error_file $::env(IR_REPORTS)/$net.rpt \
    -voltage_file $::env(IR_REPORTS)/$net.voltage.csv

  # WORST DROP
  # Bank taps and top cells are reported apart, because the taps carry nearly all of the current.
  set worst [dict create bank {0.0 none} cell {0.0 none}]
  set file [open $::env(IR_REPORTS)/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y volts
    set drop [expr {abs($volts - [dict get $voltages $net])}]
    set kind [expr {[string match ir_tap_* $instance] || [string match {u_bank[0-9]} $instance] ? "bank" : "cell"}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop "$instance ($x, $y)"]
    }
  }
  close $file
  set limit [expr {$::env(IR_LIMIT_PCT) / 100.0 * $supply}]
  dict for {kind found} $worst {
    lassign $found drop where
    set verdict [expr {$drop > $limit ? "fail" : "pass"}]
    puts [format "ir: %s %s %s %.2f%% (%.1f mV) at %s, limit %.2f%%" $verdict $net $kind \
      [expr {100.0 * $drop / $supply}] [expr {1000.0 * $drop}] $where $::env(IR_LIMIT_PCT)]
    if {$drop > $limit} {
      lappend failed "$net $kind"
    }
  }
}
if {[llength $failed] > 0} {
  error [format "static IR over %.2f%% on %s" $::env(IR_LIMIT_PCT) [join $failed ", "]]
}
