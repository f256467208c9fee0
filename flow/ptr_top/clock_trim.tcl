source $::env(PROJECT_ROOT)/flow/ptr_top/clock_arrivals.tcl

# SETTINGS
global clock_banks clock_added
set block [ord::get_db_block]
lassign [clock_start extracted] banks factors

# LEAVES
# A leaf is a clock buffer or gate whose output drives register clock pins only, apart from the tree builder's
# dummy loads. Its clock input is where delay goes in. A net that drives registers beside buffers is left alone,
# because delaying it would move the leaves below it twice.
proc clock_leaves {clock} {
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![clock_is_register [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set points {}
  dict for {name driver} $leaves {
    set pure 1
    foreach iterm [[clock_output_net $driver] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![clock_is_register [$master getName]] && [clock_output_net [$iterm getInst]] ne "NULL"} {
        set pure 0
      }
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$pure && $input ne "NULL"} {
      dict set points $name [list $input [clock_sinks [clock_output_net $driver]]]
    }
  }
  return $points
}

set clk_leaves [clock_leaves clk]
set axi_leaves [clock_leaves axi_clk]
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[clock_is_register [get_property [$pin instance] ref_name]]} {
    lappend registers $pin
  }
}
utl::info FLW 945 "Clock trim: [dict size $clk_leaves] leaves on clk, [dict size $axi_leaves] on axi_clk."
clock_report "extracted" $registers

# BANK CLOCK PINS
# The routed trunk can reach some banks earlier than others. Each bank is brought to the latest one, or later
# still when the latest top registers would otherwise lie beyond the window around the banks' port registers. No
# leaf can be made faster, so the banks and every earlier leaf move up to the late ones instead.
set window $::env(CLOCK_TRIM_WINDOW)
set late [expr {[lindex [clock_range $registers] 1] - [clock_mean $banks] - $::env(BANK_PORT_INSERTION) - $window}]
set latest [expr {[lindex [clock_range $banks] 1] + max(0.0, $late)}]
set points {}
foreach entry $clock_banks pin $banks {
  dict set points [lindex $entry 0] [list [[lindex $entry 1] findITerm clk] [list $pin] $latest]
}
clock_align $points

# CLK LEAVES
# A leaf whose registers lie more than the tolerance before the middle of the bank port registers is delayed to
# it.
proc clock_delay_early {clock leaves target message} {
  set tolerance $::env(CLOCK_TRIM_TOLERANCE)
  set points {}
  dict for {name point} $leaves {
    if {[clock_mean [lindex $point 1]] < $target - $tolerance} {
      dict set points $name [concat $point $target]
    }
  }
  utl::info FLW $message [format "Clock trim: %d %s leaves lie over %s ps before %.1f ps." [dict size $points] $clock \
    $tolerance $target]
  if {[dict size $points] > 0} {
    clock_align $points
  }
}

clock_delay_early clk $clk_leaves [expr {[clock_mean $banks] + $::env(BANK_PORT_INSERTION)}] 946

# AXI_CLK LEAVES
lassign [clock_crossing] core axi
clock_delay_early axi_clk $axi_leaves [clock_mean $core] 947

set skew [clock_report "trimmed" $registers]
if {$skew > 30} {
  utl::warn FLW 948 [format "axi_clk and clk skew by %.1f ps at their crossing registers." $skew]
}
utl::info FLW 949 "Clock trim added $clock_added delay buffers."
clock_derates_on $factors
