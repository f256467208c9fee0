source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl

# ARRIVALS
# Late rising arrival in ps. With both corners loaded the latest one is the slow corner's.
proc clock_late {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc is_clock_register {master} {
  return [regexp {^(SDFH|DFF)} $master]
}

# Every register of the clocks being balanced by instance name, with its arrival.
proc clock_registers {} {
  global clock_domains
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_domains] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_clock_register [[$inst getMaster] getName]]} {
      dict set arrivals [$inst getName] [clock_late $pin]
    }
  }
  return $arrivals
}

proc clock_bank_arrivals {} {
  global clock_banks clock_insertion
  set arrivals {}
  foreach entry $clock_banks {
    set pin [sta::find_pin "[lindex $entry 0]/clk"]
    dict set arrivals [lindex $entry 0] [expr {[clock_late $pin] + $clock_insertion}]
  }
  return $arrivals
}

proc clock_range {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# TREE WALK
proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nets one level below a clock net, through buffers, inverters and clock gates.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_clock_register [[$inst getMaster] getName]]} {
      continue
    }
    set output [clock_output_net $inst]
    if {$output ne "NULL"} {
      lappend children $output
    }
  }
  return $children
}

proc clock_registers_under {net} {
  global clock_arrivals
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $clock_arrivals $name]} {
        lappend found $name
      }
    }
    lappend pending {*}[clock_children $current]
  }
  return $found
}

# Put a buffer after the driver of a net, or ahead of some of its loads, and return the buffer's output net.
proc clock_delay {net {loads {}} {cell ""}} {
  global clock_added clock_delay_cell
  if {$cell eq ""} {
    set cell $clock_delay_cell
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arguments {}
  if {[llength $loads] > 0} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    set pins [lmap load $loads {sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    lappend arguments -load_pins $pins
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    if {![info exists x]} {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    }
  }
  incr clock_added
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] {*}$arguments \
    -location $location -buffer_name clkdelay -net_name clkdelay_net]
  return [clock_output_net [sta::sta_to_db_inst $buffer]]
}

proc clock_registers_after_retime {} {
  clock_retime
  return [clock_registers]
}

proc clock_report {label} {
  global clock_arrivals clock_facing clock_insertion
  set banks [clock_bank_arrivals]
  lassign [clock_range [dict values $clock_arrivals]] low high mean
  puts [format "clock %s: %d top registers, late %.1f to %.1f, mean %.1f ps" $label [dict size $clock_arrivals] \
    $low $high $mean]
  set facing [lmap name $clock_facing {dict get $clock_arrivals $name}]
  lassign [clock_range $facing] facing_low facing_high facing_mean
  puts [format "clock %s: %d registers facing the banks, late %.1f to %.1f, mean %.1f ps" $label [llength $facing] \
    $facing_low $facing_high $facing_mean]
  dict for {name value} $banks {
    puts [format "clock %s: %s clk pin %.1f + %.1f = %.1f ps" $label $name [expr {$value - $clock_insertion}] \
      $clock_insertion $value]
  }
  lassign [clock_range [concat [dict values $clock_arrivals] [dict values $banks]]] low high
  puts [format "clock %s: skew over top registers and bank port registers %.1f ps" $label [expr {$high - $low}]]
}

# Top registers on clk that launch into a bank pin or capture from one, through buffers only.
proc clock_facing_registers {} {
  global clock_banks clock_arrivals
  set facing {}
  foreach entry $clock_banks {
    foreach iterm [[lindex $entry 1] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pending [list [list $net [$iterm isInputSignal]]]
      for {set count 0} {$count < 2000 && [llength $pending] > 0} {incr count} {
        set pending [lassign $pending item]
        lassign $item current backward
        foreach other [$current getITerms] {
          set inst [$other getInst]
          if {[[$inst getMaster] isBlock] || ($backward ? ![$other isOutputSignal] : ![$other isInputSignal])} {
            continue
          }
          if {[dict exists $clock_arrivals [$inst getName]]} {
            dict set facing [$inst getName] 1
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
              if {($backward ? [$pin isInputSignal] : [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
                lappend pending [list [$pin getNet] $backward]
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $facing]
}

# Delay a subtree while its earliest register is before the window and its latest still fits, then go down.
proc clock_pad {net} {
  global clock_low clock_high clock_arrivals clock_pad_cell
  set names [clock_registers_under $net]
  if {[llength $names] == 0} {
    return
  }
  set step 30.0
  while 1 {
    lassign [clock_range [lmap name $names {dict get $clock_arrivals $name}]] low high
    if {$low >= $clock_low || $high + $step > $clock_high} {
      break
    }
    set net [clock_delay $net {} $clock_pad_cell]
    set clock_arrivals [clock_registers_after_retime]
    set step [expr {max(30.0, [lindex [clock_range [lmap name $names {dict get $clock_arrivals $name}]] 1] - $high)}]
  }

  # Registers on the net beside buffers or gates go behind a buffer of their own, so that they can be delayed
  # apart from the subtrees next to them.
  set children [clock_children $net]
  set early {}
  set latest 0.0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $clock_arrivals $name] && [dict get $clock_arrivals $name] < $clock_low} {
      lappend early $iterm
      set latest [expr {max($latest, [dict get $clock_arrivals $name])}]
    }
  }
  if {[llength $early] > 0 && [llength $children] > 0 && $latest + 30.0 <= $clock_high} {
    lappend children [clock_delay $net $early $clock_pad_cell]
    set clock_arrivals [clock_registers_after_retime]
  }
  foreach child $children {
    clock_pad $child
  }
}

# SETTINGS
global clock_banks clock_banks_by_name clock_insertion clock_arrivals clock_facing port_net trunk_root
global clock_delay_cell clock_pad_cell clock_added clock_low clock_high clock_domains
set block [ord::get_db_block]
set clock_banks [bank_instances $block]
set clock_banks_by_name [concat {*}[lmap entry $clock_banks {list [lindex $entry 0] [list [lindex $entry 1]]}]]
set clock_insertion $::env(BANK_PORT_INSERTION)
set clock_delay_cell $::env(CLOCK_DELAY_CELL)
set clock_added 0
set clock_domains {clk}
set window 24.0
set_propagated_clock [all_clocks]

# BANK TRUNK
# A chain of buffers runs east along the spine center from the clock port, with a repeater at every bank column.
# A tap at each bank column drives the clock pins of the north and south bank that face each other there.
proc clock_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  clock_place $inst $x $y
  return $output
}

set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set port_net [[$block findBTerm clk] getNet]
set columns {}
foreach entry $clock_banks {
  lassign [[[lindex $entry 1] findITerm clk] getAvgXY] found x y
  dict lappend columns [expr {$x / double($dbu)}] [lindex $entry 1]
}
set pins_x [lsort -real [dict keys $columns]]
set pitch [expr {([lindex $pins_x end] - [lindex $pins_x 0]) / ([llength $pins_x] - 1)}]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set spine_y [expr {$port_y / double($dbu)}]

set chain [clock_buffer clkbank_root $master $port_net [expr {$port_x / double($dbu) + 2}] $spine_y]
set trunk_root [$block findInst clkbank_root]
set east [expr {[lindex $pins_x end] + 1}]
set taps 0
set stages 0
for {set x [lindex $pins_x 0]} {$x <= $east} {set x [expr {$x + $pitch}]} {
  dict for {column banks} $columns {
    if {abs($column - $x) < 1} {
      set tap [clock_buffer clkbank_tap_[incr taps] $master $chain $x $spine_y]
      foreach bank $banks {
        [$bank findITerm clk] connect $tap
      }
    }
  }
  if {$x + $pitch <= $east} {
    set chain [clock_buffer clkbank_chain_[incr stages] $master $chain $x $spine_y]
  }
}

set clock_arrivals [clock_registers_after_retime]
set clock_facing [clock_facing_registers]
clock_report "after the tree"

# TOP REGISTERS
# No branch can be sped up, so early subtrees are delayed into a window that ends at the latest top register.
# A strong buffer keeps the slew of a large subtree net, and it moves the subtree by 10 to 30 ps.
proc clock_top_loads {} {
  global port_net trunk_root
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} {
      lappend loads $iterm
    }
  }
  return $loads
}

set clock_pad_cell $::env(CLOCK_PAD_CELL)
lassign [clock_range [dict values $clock_arrivals]] low clock_high
set clock_low [expr {$clock_high - $window}]
foreach iterm [clock_top_loads] {
  clock_pad [clock_output_net [$iterm getInst]]
}
clock_report "top padded"

# BANKS AGAINST THE TOP
# The banks are aligned with the middle of the top registers' range, which keeps every top register as close as
# can be to every bank port register. A late bank holds the top back as a whole at the clock port, and an early
# bank is delayed at its own pin. Delay buffers go in by the estimated count and are then corrected, because
# every retiming of the whole top takes seconds. A buffer moves an arrival by about 25 ps, so each side ends
# within half of that before the trim below.
proc clock_top_middle {} {
  global clock_arrivals
  lassign [clock_range [dict values $clock_arrivals]] low high
  return [expr {($low + $high) / 2}]
}

set step 30.0
for {set round 0} {$round < 10} {incr round} {
  set late [expr {[tcl::mathfunc::max {*}[dict values [clock_bank_arrivals]]] - [clock_top_middle]}]
  if {$late <= $step / 2} {
    break
  }
  set before [clock_top_middle]
  set count [expr {max(1, int($late / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    clock_delay [[lindex [clock_top_loads] 0] getNet] [clock_top_loads]
  }
  set clock_arrivals [clock_registers_after_retime]
  set step [expr {max(5.0, ([clock_top_middle] - $before) / $count)}]
}

set steps {}
set counts {}
for {set round 0} {$round < 10} {incr round} {
  set added 0
  set before [clock_bank_arrivals]
  dict for {name value} $before {
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 30.0}]
    set early [expr {[clock_top_middle] - $value}]
    if {$early <= $step / 2} {
      continue
    }
    set count [expr {max(1, int($early / $step))}]
    set pin [[lindex [dict get $clock_banks_by_name $name] 0] findITerm clk]
    for {set index 0} {$index < $count} {incr index} {
      clock_delay [$pin getNet] [list $pin]
    }
    dict set counts $name $count
    incr added
  }
  if {$added == 0} {
    break
  }
  set clock_arrivals [clock_registers_after_retime]
  dict for {name count} $counts {
    dict set steps $name [expr {max(5.0, ([dict get [clock_bank_arrivals] $name] - [dict get $before $name]) / $count)}]
  }
  set counts {}
}

# BANK TRIM
# The delay buffer next to each delayed bank takes the size that brings the bank closest to the middle. The
# sizes differ by a few ps, where a whole buffer moves the bank by about 25.
set middle [clock_top_middle]
foreach entry $clock_banks {
  set name [lindex $entry 0]
  set pin [[lindex $entry 1] findITerm clk]
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkdelay* [$driver getName]]} {
    continue
  }
  set best [$driver getMaster]
  set best_error [expr {abs([dict get [clock_bank_arrivals] $name] - $middle)}]
  foreach cell $::env(CLOCK_TRIM_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "no trim cell $cell"
    }
    $driver swapMaster $master
    clock_retime
    set error [expr {abs([dict get [clock_bank_arrivals] $name] - $middle)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $driver swapMaster $best
  clock_retime
  puts [format "clock trim: %s on %s, %.1f ps from the middle" $name [$best getName] $best_error]
}
set clock_arrivals [clock_registers_after_retime]
clock_report "balanced"

# AXI_CLK AGAINST CLK
# The axi_clk tree is padded into the window of the top registers on clk, from its port down, so that the
# registers on both ends of every crossing lie in one window.
proc clock_crossing_report {label} {
  clock_retime
  set ends {clk {} axi_clk {}}
  foreach {from to} {axi_clk clk clk axi_clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      # The path holds the launch clock's network too, so the launching register is the last clock pin on it.
      set launch NULL
      foreach pin [[$end path] pins] {
        if {[string match */CLK [get_full_name $pin]] &&
            [is_clock_register [get_property [$pin instance] ref_name]]} {
          set launch $pin
        }
      }
      set capture [sta::find_pin "[get_full_name [[$end pin] instance]]/CLK"]
      foreach {clock pin} [list $from $launch $to $capture] {
        if {$pin ne "NULL" && [is_clock_register [get_property [$pin instance] ref_name]]} {
          dict set ends $clock [get_full_name $pin] [clock_late $pin]
        }
      }
    }
  }
  if {[dict size [dict get $ends clk]] == 0 || [dict size [dict get $ends axi_clk]] == 0} {
    error "no register path between clk and axi_clk"
  }
  lassign [clock_range [dict values [dict get $ends clk]]] core_low core_high core
  lassign [clock_range [dict values [dict get $ends axi_clk]]] axi_low axi_high axi
  puts [format "clock %s: crossing registers on clk %.1f to %.1f, mean %.1f ps, on axi_clk %.1f to %.1f, mean %.1f ps" \
    $label $core_low $core_high $core $axi_low $axi_high $axi]
  return [expr {max($axi_high - $core_low, $core_high - $axi_low)}]
}

clock_crossing_report "after the tree"
lassign [clock_range [dict values $clock_arrivals]] low clock_high
set clock_low [expr {$clock_high - $window}]
set clock_domains {axi_clk}
set clock_arrivals [clock_registers_after_retime]
clock_pad [[$block findBTerm axi_clk] getNet]
set clock_domains {clk}
set clock_arrivals [clock_registers_after_retime]
set skew [clock_crossing_report "balanced"]
if {$skew > 30} {
  utl::warn FLW 936 [format "axi_clk and clk skew by %.1f ps at their crossing registers." $skew]
}
utl::info FLW 930 "Added $clock_added clock delay buffers."
