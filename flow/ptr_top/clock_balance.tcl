source $::env(PROJECT_ROOT)/flow/ptr_top/clock_arrivals.tcl

# SETTINGS
global clock_banks clock_added
set block [ord::get_db_block]
if {![info exists ::clock_balance_parasitics]} {
  set ::clock_balance_parasitics placement
}
lassign [clock_start $::clock_balance_parasitics] banks factors

# TAPS
set clk_taps {}
set axi_taps {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_tap* $name]} {
    set pins [clock_sinks [clock_output_net $inst]]
    dict set clk_taps $name [list [$inst findITerm A] $pins]
    lappend registers {*}$pins
  } elseif {[string match axi_tap* $name]} {
    dict set axi_taps $name [list [$inst findITerm A] [clock_sinks [clock_output_net $inst]]]
  }
}
if {[dict size $clk_taps] == 0 || [dict size $axi_taps] == 0} {
  error "the clock taps of cts.tcl are missing"
}
clock_report "after the tree" $registers

# CLK AGAINST THE BANKS
# Every clk tap aims at the middle of the bank port registers' insertion behind the mean bank clock pin.
set target [expr {[clock_mean $banks] + $::env(BANK_PORT_INSERTION)}]
set points {}
dict for {name tap} $clk_taps {
  dict set points $name [concat $tap $target]
}
clock_align $points

# AXI_CLK AGAINST CLK
# Every axi_clk tap aims at the mean of the clk registers that cross to or from axi_clk.
lassign [clock_crossing] core axi
set target [clock_mean $core]
set points {}
dict for {name tap} $axi_taps {
  dict set points $name [concat $tap $target]
}
clock_align $points

dict for {name tap} [dict merge $clk_taps $axi_taps] {
  lassign [clock_range [lindex $tap 1]] low high
  puts [format "clock balanced: %s, %d registers, %.1f to %.1f ps, mean %.1f ps" $name [llength [lindex $tap 1]] \
    $low $high [clock_mean [lindex $tap 1]]]
}
set skew [clock_report "balanced" $registers]
if {$skew > 30} {
  utl::warn FLW 936 [format "axi_clk and clk skew by %.1f ps at their crossing registers." $skew]
}
utl::info FLW 930 "Added $clock_added clock delay buffers."
clock_derates_on $factors
