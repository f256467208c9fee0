source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl

# ARRIVALS
# Rising arrival in ps. With both corners loaded the latest one is the slow corner's.
proc clock_arrival {pin {min_max max}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Wires are estimated from placement in the tree stage and from a global route of their own before the flow's
# global route, where an incremental route takes in each change. On a routed database the extraction stays, and only
# the timing is brought up to date.
proc clock_retime {} {
  switch -- $::clock_parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      global_route -end_incremental
      estimate_parasitics -global_routing
      global_route -start_incremental
    }
    extracted {}
    default {
      error "unknown clock parasitics $::clock_parasitics"
    }
  }
  sta::worst_slack_cmd max
}

proc clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_range {pins} {
  set values [lmap pin $pins {clock_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The bank's port insertion is a nominal figure, so arrivals are compared with the global derates at 1. The
# factors are read off one pin first, so that they can be put back afterwards.
proc clock_derates_off {pin} {
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  set_timing_derate -late 1.0
  set_timing_derate -early 1.0
  clock_retime
  return [list [format %.3f [expr {$late / [clock_arrival $pin max]}]] \
    [format %.3f [expr {$early / [clock_arrival $pin min]}]]]
}

proc clock_derates_on {factors} {
  lassign $factors late early
  set_timing_derate -late $late
  set_timing_derate -early $early
  clock_retime
}

# Sets the state that the procs share, with arrivals on the placement estimate, the global route or the extraction
# (placement, global_routing, extracted), and returns the bank clock pins and the derates taken off.
proc clock_start {parasitics} {
  global clock_banks clock_added clock_serial clock_parasitics
  set clock_banks [bank_instances [ord::get_db_block]]
  set clock_added 0
  set clock_serial 0
  set clock_parasitics $parasitics
  set_propagated_clock [all_clocks]
  clock_retime
  set banks [lmap entry $clock_banks {sta::find_pin "[lindex $entry 0]/clk"}]
  return [list $banks [clock_derates_off [lindex $banks 0]]]
}

# TREE WALK
proc clock_is_register {master_name} {
  return [regexp {^(SDFH|DFF)} $master_name]
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register clock pins below a net, through buffers and clock gates.
proc clock_sinks {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[clock_is_register [[$inst getMaster] getName]]} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[set output [clock_output_net $inst]] ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $pins
}

# Top registers on both ends of every path between clk and axi_clk.
proc clock_crossing {} {
  set ends {clk {} axi_clk {}}
  foreach {from to} {axi_clk clk clk axi_clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      # The path holds the launch clock's network too, so the launching register is the last clock pin on it.
      set launch NULL
      foreach pin [[$end path] pins] {
        if {[string match */CLK [get_full_name $pin]] &&
            [clock_is_register [get_property [$pin instance] ref_name]]} {
          set launch $pin
        }
      }
      set capture [sta::find_pin "[get_full_name [[$end pin] instance]]/CLK"]
      foreach {clock pin} [list $from $launch $to $capture] {
        if {$pin ne "NULL" && [clock_is_register [get_property [$pin instance] ref_name]]} {
          dict set ends $clock [get_full_name $pin] $pin
        }
      }
    }
  }
  return [list [dict values [dict get $ends clk]] [dict values [dict get $ends axi_clk]]]
}

# DELAY BUFFERS
# Delay buffers form a chain right ahead of one input pin (a tap buffer's, a leaf driver's or a bank's clock pin),
# so each drives a single short net and moves that input by about the same step. The one next to the input is
# sized last.
proc clock_input_delay {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match clkdelay* [[$other getInst] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# Each buffer is made in the database and left where its load is, for the next legalization to place. A buffer
# ahead of a bank pin goes beside the pin's driver in the spine instead. The resizer's insert_buffer stopped with a
# floating point exception while it legalized a new buffer on a database with global routes.
proc clock_delay {iterm count} {
  global clock_added clock_serial
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  lassign [$iterm getAvgXY] found x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found x y
      }
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    while {[$block findInst clkdelay_$clock_serial] ne "NULL" || [$block findNet clkdelay_net_$clock_serial] ne "NULL"} {
      incr clock_serial
    }
    set buffer [odb::dbInst_create $block $master clkdelay_$clock_serial]
    set output [odb::dbNet_create $block clkdelay_net_$clock_serial]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr clock_added
  }
}

# A delay buffer comes out again by joining the input to the buffer's own input net.
proc clock_undelay {iterm} {
  global clock_added
  set buffer [clock_input_delay $iterm]
  if {$buffer eq ""} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr clock_added -1
  return 1
}

# ALIGNMENT
# Each point is an input pin, the clock pins whose mean it moves, and their target. Whole delay buffers bring
# every point's mean to its target, then the buffer next to each point takes the size that comes closest. The first
# step is the expected one, and later steps use what a buffer really moved that point, held between 5 and 30 ps
# because a neighbouring point's change on a shared net can swing one measurement. A point gets one more buffer
# once it is 0.4 of a step early, because the faster sizes can take back about a third of a step. A point that is
# late without any delay buffer stays late, and the report shows it.
proc clock_align {points} {
  set steps {}
  for {set round 0} {$round < 8} {incr round} {
    set counts {}
    set before {}
    dict for {name point} $points {
      lassign $point iterm pins target
      set mean [clock_mean $pins]
      set need [expr {$target - $mean}]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::env(CLOCK_DELAY_STEP)}]
      set count [expr {int(floor($need / $step + 0.6))}]
      if {$count > 0} {
        clock_delay $iterm $count
      } elseif {$count < 0} {
        set removed 0
        while {$removed < -$count && [clock_undelay $iterm]} {
          incr removed
        }
        if {$removed == 0} {
          continue
        }
        set count -$removed
      } else {
        continue
      }
      dict set counts $name $count
      dict set before $name $mean
    }
    utl::info FLW 942 "Clock alignment round $round moved [dict size $counts] of [dict size $points] points."
    if {[dict size $counts] == 0} {
      break
    }
    clock_retime
    dict for {name count} $counts {
      set moved [expr {[clock_mean [lindex [dict get $points $name] 1]] - [dict get $before $name]}]
      dict set steps $name [expr {min(30.0, max(5.0, $moved / $count))}]
    }
  }

  set errors {}
  set sizes {}
  foreach cell $::env(CLOCK_TRIM_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "no trim cell $cell"
    }
    dict for {name point} $points {
      set buffer [clock_input_delay [lindex $point 0]]
      if {$buffer ne ""} {
        $buffer swapMaster $master
      }
    }
    clock_retime
    dict for {name point} $points {
      lassign $point iterm pins target
      set error [expr {abs([clock_mean $pins] - $target)}]
      if {![dict exists $errors $name] || $error < [dict get $errors $name]} {
        dict set errors $name $error
        dict set sizes $name $master
      }
    }
  }
  dict for {name point} $points {
    set buffer [clock_input_delay [lindex $point 0]]
    if {$buffer ne ""} {
      $buffer swapMaster [dict get $sizes $name]
    }
  }
  clock_retime
}

# REPORT
# The top registers are given after the mean bank clock pin, for comparison with the bank's port insertion.
# Returns the skew of the crossing registers.
proc clock_report {label registers} {
  global clock_banks
  set banks [lmap entry $clock_banks {sta::find_pin "[lindex $entry 0]/clk"}]
  lassign [clock_range $banks] bank_low bank_high
  set bank_mean [clock_mean $banks]
  puts [format "clock %s: bank clk pins %.1f to %.1f ps, mean %.1f ps" $label $bank_low $bank_high $bank_mean]
  lassign [clock_range $registers] low high
  puts [format "clock %s: %d top registers on clk %.1f to %.1f ps, %.1f to %.1f ps after the mean bank clk pin" \
    $label [llength $registers] $low $high [expr {$low - $bank_mean}] [expr {$high - $bank_mean}]]
  lassign [clock_crossing] core axi
  lassign [clock_range $core] core_low core_high
  lassign [clock_range $axi] axi_low axi_high
  set crossing_skew [expr {max($axi_high - $core_low, $core_high - $axi_low)}]
  puts [format "clock %s: crossing registers on clk %.1f to %.1f ps, on axi_clk %.1f to %.1f ps, skew %.1f ps" $label \
    $core_low $core_high $axi_low $axi_high $crossing_skew]
  return $crossing_skew
}
