set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set parts $::env(CHECK_PARTS)
source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl
source $::env(PROJECT_ROOT)/flow/common/libraries.tcl

# LIBRARIES
read_asap7_libraries [dict get {slow SS fast FF typical TT} $corner]
if {$level eq "top"} {
  read_liberty $::env(CHECK_BANK_LIB)
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc add {table key value} {
  upvar $table sums
  if {![info exists sums] || ![dict exists $sums $key]} {
    dict set sums $key 0
  }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

proc area {box} {
  global micron
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $micron / $micron}]
}

# FLOORPLAN
# Well taps, fill and decaps are counted apart from the logic, because taps follow the rows and the other two
# take whatever room the logic leaves.
if {"floorplan" in $parts} {
  puts "core_um2 [format %.1f [area [$block getCoreArea]]]"

  # Spine bounds and row area
  # The spine is the band between the south row's top edge and the north row's bottom edge, as the floorplan
  # draws it. Rows are clipped to the band, so the halo rows beside the banks count only where they exist.
  if {$level eq "top"} {
    set die [$block getDieArea]
    set spine_bottom [$die yMin]
    set spine_top [$die yMax]
    foreach entry [bank_instances $block] {
      set box [[lindex $entry 1] getBBox]
      if {[$box yMin] * 2 > [$die yMax]} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
      } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      }
    }
    set spine_rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set height [expr {min([$box yMax], $spine_top) - max([$box yMin], $spine_bottom)}]
      if {$height > 0} {
        set spine_rows [expr {$spine_rows + double([$box xMax] - [$box xMin]) * $height / $micron / $micron}]
      }
    }
    puts [format "spine %.3f %.3f %.1f" [expr {double($spine_bottom) / $micron}] \
            [expr {double($spine_top) / $micron}] $spine_rows]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set class macro
    } elseif {$type eq "CORE_WELLTAP"} {
      set class tap
    } elseif {$type eq "CORE_SPACER"} {
      set class fill
    } else {
      set class cell
      if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        set vt [dict get {SL SLVT L LVT R RVT} $flavor]
      } else {
        set vt other
      }
      add vt_count $vt 1
      add vt_area $vt [area [$inst getBBox]]
    }
    add class_count $class 1
    add class_area $class [area [$inst getBBox]]

    if {$level eq "top" && $class ne "macro"} {
      set box [$inst getBBox]
      if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
        add spine_count $class 1
        add spine_area $class [area $box]
      }
    }
  }
  foreach class {cell macro tap fill} {
    add class_count $class 0
    add class_area $class 0
    puts [format "area %s %d %.1f" $class [dict get $class_count $class] [dict get $class_area $class]]
  }
  if {$level eq "top"} {
    foreach class {cell tap fill} {
      add spine_count $class 0
      add spine_area $class 0
      puts [format "spine_area %s %d %.1f" $class [dict get $spine_count $class] [dict get $spine_area $class]]
    }
  }
  foreach vt {SLVT LVT RVT other} {
    add vt_count $vt 0
    add vt_area $vt 0
    puts [format "vt %s %d %.1f" $vt [dict get $vt_count $vt] [dict get $vt_area $vt]]
  }
}

# CHANNELS
# Banks in one row share their lower edge, and the channel is the gap between neighbours in that row.
if {"floorplan" in $parts && $level eq "top"} {
  set rows {}
  foreach entry [bank_instances $block] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] $box]
  }
  foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lassign $west west_x_min west_x_max west_name west_box
      lassign $east east_x_min east_x_max east_name east_box
      set width [expr {double($east_x_min - $west_x_max) / $micron}]

      # Count the cells in the channel, which should hold repeaters at most.
      set logic 0
      set buffers 0
      set y_min [expr {max([$west_box yMin], [$east_box yMin])}]
      set y_max [expr {min([$west_box yMax], [$east_box yMax])}]
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $west_x_max || [$box xMin] >= $east_x_min || [$box yMax] <= $y_min || [$box yMin] >= $y_max} {
          continue
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          incr buffers
        } else {
          incr logic
        }
      }
      puts "channel $west_name $east_name [format %.3f $width] $buffers $logic"
    }
  }
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics $::env(CHECK_SPEF)"
} else {
  source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
  estimate_parasitics -placement
  puts "parasitics estimated"
}

# The port delays count from the registers' mean clock arrival, which exists only on a built tree.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The SDC derates early and late alike, so the middle of the two arrivals is the nominal insertion delay.
proc insertion {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc spread {label pins} {
  set times [lmap pin $pins { insertion $pin }]
  if {[llength $times] == 0} {
    puts "insertion $label 0 0 0 0"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "insertion %s %d %.1f %.1f %.1f" $label [llength $times] \
          [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc register_clock_pin {inst} {
  if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
    return [get_pins [get_full_name $inst]/CLK]
  }
  return ""
}

# Ports have no instance, so a path that starts or ends at one gives no register.
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [register_clock_pin [get_cells -of_objects $pin]]
}

# BANK PORT REGISTERS
# A port register takes its D from an input port or drives an output port from its Q. The scan ports are left
# out, because they reach only the ends of the chains.
if {"clocks" in $parts && $level eq "bank"} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }

  set input_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
      if {$clock_pin ne ""} {
        dict set input_registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set output_registers {}
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} {
      set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
      if {$clock_pin ne ""} {
        dict set output_registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  puts "ports [llength $inputs] [dict size $input_registers] [llength $outputs] [dict size $output_registers]"
  spread port_registers [dict values [dict merge $input_registers $output_registers]]

  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[register_clock_pin [get_cells -of_objects $pin]] ne ""} {
      lappend registers $pin
    }
  }
  spread all_registers $registers
}

# TOP REGISTERS AND BANK CLOCK PINS
if {"clocks" in $parts && $level eq "top"} {
  foreach pin [get_pins u_bank*/clk] {
    puts [format "bank_clock_pin %s %.1f" [get_full_name $pin] [insertion $pin]]
  }

  set top_registers {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[register_clock_pin $inst] ne ""} {
      lappend top_registers $pin
    }
  }
  spread top_registers $top_registers

  # The crossing registers are both ends of every path between clk and axi_clk.
  set domain {}
  foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      dict set domain [get_full_name $pin] $clock
    }
  }
  set crossing {clk {} axi_clk {}}
  foreach {from to} {clk axi_clk axi_clk clk} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set start_pin ""
      foreach pin [[$path_end path] pins] {
        if {[string match */CLK [get_full_name $pin]] && [clock_pin_of $pin] ne ""} {
          set start_pin $pin
        }
      }
      set end_pin [clock_pin_of [$path_end pin]]
      if {$start_pin eq "" || $end_pin eq ""} {
        continue
      }
      set start_name [get_full_name $start_pin]
      set end_name [get_full_name $end_pin]
      if {[dict exists $domain $start_name] && [dict get $domain $start_name] eq $from &&
          [dict exists $domain $end_name] && [dict get $domain $end_name] eq $to} {
        dict set crossing $from $start_name $start_pin
        dict set crossing $to $end_name $end_pin
      }
    }
  }
  spread crossing_clk [dict values [dict get $crossing clk]]
  spread crossing_axi_clk [dict values [dict get $crossing axi_clk]]
}

# SLEW
# The count of the pins, the worst slew and its pin, and how many pins exceed the limit.
proc slew_census {label pins limit} {
  set count 0
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s %d %.1f %d %s" $label $count $worst $over $worst_pin]
}

# SLEW AT THE BANK INPUTS
# The bank's timing views give their input pins no slew limit, so a top net that reaches a bank is judged here.
if {"bank_inputs" in $parts && $level eq "top"} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ptr_bank" *]] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  slew_census bank_input_slew $pins $::env(CHECK_BANK_INPUT_SLEW_LIMIT)
}

# CLOCK TREE SLEW
# Every pin of the clock network counts: buffer, gate and mux pins as well as the register and SRAM clock pins.
if {"slew" in $parts} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  slew_census clock_slew $pins $::env(CHECK_CLOCK_SLEW_LIMIT)
}

puts "measured $level $corner"
