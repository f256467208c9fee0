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

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(IR_ODB)
read_sdc $::env(PROJECT_ROOT)/flow/ptr_top/flow.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_ROOT)/flow/ptr_top/upper_rc.tcl
estimate_parasitics -placement
file mkdir $::env(IR_REPORTS)

# BANK CURRENTS
# The bank view carries no power, so each bank draws its planned power through its own supply pins.
foreach entry [bank_instances [ord::get_db_block]] {
  set_pdnsim_inst_power -inst [lindex $entry 0] -power $::env(IR_BANK_POWER)
}
report_power

# STATIC IR
set voltages [dict create VDD $::env(VOLTAGE) VSS 0.0]
foreach net {VDD VSS} {
  set vsrc $::env(IR_REPORTS)/$net.vsrc
  set out [open $vsrc w]
  foreach point [dict get $sources $net] {
    puts $out [format "%.3f, %.3f, 1.0, %s" {*}$point [dict get $voltages $net]]
  }
  close $out

  set_pdnsim_net_voltage -net $net -voltage [dict get $voltages $net]
  analyze_power_grid -net $net -vsrc $vsrc -error_file $::env(IR_REPORTS)/$net.rpt \
    -voltage_file $::env(IR_REPORTS)/$net.voltage.csv
  puts "ir: $net from [llength [dict get $sources $net]] source points"
}
