source $::env(PROJECT_ROOT)/flow/ptr_top/clock_arrivals.tcl

# SETTINGS
proc clock_vt_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The skew aimed at stays under the 30 ps target, because the touch-up's final extraction moves the tree a little.
set ::clock_vt_skew [clock_vt_setting CLOCK_VT_SKEW 25]
# Insertion of the bank's port registers behind its clock pin at the slow corner, in ps, as the bank's
# check-targets record gives it. TOP_TOUCHUP_BANK_PORT_INSERTION in flow/ptr_top/top.mk keeps the measured figure,
# and the trim takes it from there with no default of its own, so that a new bank is entered in one place.
foreach {variable name} {::clock_vt_bank_low CLOCK_VT_BANK_LOW ::clock_vt_bank_high CLOCK_VT_BANK_HIGH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 919 "$name is not set: the trim needs the bank's port-register insertion."
  }
  set $variable $::env($name)
}
# How far a bank clock pin may stay behind the earliest one, in ps.
set ::clock_vt_bank_tolerance [clock_vt_setting CLOCK_VT_BANK_TOLERANCE 2]
# Setup slack, in ps, that every register or bank input behind a swapped cell keeps. It can be set below zero
# when a setup repair by threshold swaps follows the trim.
set ::clock_vt_setup_margin [clock_vt_setting CLOCK_VT_SETUP_MARGIN 5]
set ::clock_vt_rounds [clock_vt_setting CLOCK_VT_ROUNDS 10]

# SINKS AND THEIR DRIVERS
# A sink is a bank clock pin or a register clock pin on clk or axi_clk. Each keeps its kind, its pin, the clock
# cells that drive it (nearest first) and the input pins whose setup check moves with it: the register's or the
# bank's data inputs and the enables of the clock gates above it.
proc clock_vt_drivers {iterm} {
  set drivers {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend drivers $driver
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $drivers
}

proc clock_vt_inputs {inst clock_pin} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $clock_pin && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc clock_vt_add_sink {kind inst clock_pin} {
  set drivers [clock_vt_drivers [$inst findITerm $clock_pin]]
  set inputs [clock_vt_inputs $inst $clock_pin]
  foreach driver $drivers {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend inputs {*}[clock_vt_inputs $driver CLK]
    }
  }
  set pin [sta::find_pin "[$inst getName]/$clock_pin"]
  set name [get_full_name $pin]
  dict set ::clock_vt_sinks $name [list $kind $pin $drivers $inputs]
  foreach driver $drivers {
    dict lappend ::clock_vt_below [$driver getName] $name
  }
}

set block [ord::get_db_block]
set ::clock_vt_sinks {}
set ::clock_vt_below {}
set ::clock_banks [bank_instances $block]
set ::clock_parasitics extracted
foreach entry $::clock_banks {
  clock_vt_add_sink bank [lindex $entry 1] clk
}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[clock_is_register [[$inst getMaster] getName]]} {
      clock_vt_add_sink $clock $inst [get_property $pin lib_pin_name]
    }
  }
}

# A cell is trimmed for sinks of one kind only, so the trunks and the cells that feed banks and registers alike
# keep their masters.
set ::clock_vt_groups {}
dict for {name sink} $::clock_vt_sinks {
  dict lappend ::clock_vt_groups [lindex $sink 0] $name
}
set ::clock_vt_kinds {}
dict for {cell names} $::clock_vt_below {
  set kinds [lsort -unique [lmap name $names {lindex [dict get $::clock_vt_sinks $name] 0}]]
  dict set ::clock_vt_kinds $cell [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
}
utl::info FLW 990 "Clock Vt trim: [dict size $::clock_vt_sinks] sinks below [dict size $::clock_vt_below] clock cells."

# TIMING VIEWS
# The insertion of a sink is the middle of its early and late slow-corner arrivals, as the target check reads it.
# With both corners loaded, the slow corner's arrival is the latest of each kind. The functional mode's case
# analysis holds while the trim runs, so that the crossing registers are those of the target and the scan paths
# do not count against the setup margin.
proc clock_vt_insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  foreach min_max {min max} {
    set latest -1e30
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    set sum [expr {$sum + $latest}]
  }
  return [expr {$sum / 2 * 1e12}]
}

proc clock_vt_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name sink} $::clock_vt_sinks {
    dict set arrivals $name [clock_vt_insertion [lindex $sink 1]]
  }
  return $arrivals
}

proc clock_vt_slacks {} {
  set slacks {}
  dict for {name sink} $::clock_vt_sinks {
    set worst 1e30
    foreach pin [lindex $sink 3] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    dict set slacks $name $worst
  }
  return $slacks
}

proc clock_vt_range {values names} {
  set found [lmap name $names {dict get $values $name}]
  return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

# VT SWAP
# An LVT clock cell gives way to its SLVT twin, which has the same footprint and pins, so the routing stays.
proc clock_vt_twin {inst} {
  if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# Late sinks of one kind are brought at or under the upper bound. A cell can serve when its sinks are all of that
# kind, lie after the lower bound and keep the setup margin. Each late sink takes the nearest LVT cell above it
# that can serve, or a higher one when every sink of the higher one is late, so that one swap does the work of
# several. A round moves each sink through one cell at most. A swap that carried a sink under the lower bound or
# a setup check into the margin is taken back and not tried again.
proc clock_vt_pull {kind lower upper} {
  set refused {}
  set count 0
  for {set round 0} {$round < $::clock_vt_rounds} {incr round} {
    set slacks [clock_vt_slacks]
    set arrivals [clock_vt_arrivals]
    set late {}
    foreach name [dict get $::clock_vt_groups $kind] {
      if {[dict get $arrivals $name] > $upper} {
        lappend late [list $name [dict get $arrivals $name]]
      }
    }
    if {[llength $late] == 0} {
      break
    }

    # choice
    set blocked {}
    set chosen {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
      set choice NULL
      foreach driver [lindex [dict get $::clock_vt_sinks [lindex $entry 0]] 2] {
        set cell [$driver getName]
        if {[dict get $::clock_vt_kinds $cell] ne $kind || [dict exists $blocked $cell]} {
          break
        }
        set below [dict get $::clock_vt_below $cell]
        lassign [clock_vt_range $arrivals $below] early
        lassign [clock_vt_range $slacks $below] slack
        if {$early <= $lower || $slack < $::clock_vt_setup_margin} {
          break
        }
        set open [expr {[clock_vt_twin $driver] ne "NULL" && ![dict exists $refused $cell]}]
        if {$choice eq "NULL"} {
          if {$open} {
            set choice $driver
          }
        } elseif {$open && $early > $upper} {
          set choice $driver
        } else {
          break
        }
      }
      if {$choice eq "NULL"} {
        continue
      }
      set below [dict get $::clock_vt_below [$choice getName]]
      lappend chosen [list $choice [[$choice getMaster] getName] $below]
      foreach sink $below {
        foreach other [lindex [dict get $::clock_vt_sinks $sink] 2] {
          dict set blocked [$other getName] 1
        }
      }
      $choice swapMaster [clock_vt_twin $choice]
    }
    if {[llength $chosen] == 0} {
      break
    }

    # check
    set slacks [clock_vt_slacks]
    set after [clock_vt_arrivals]
    set undone 0
    foreach entry $chosen {
      lassign $entry driver master below
      lassign [clock_vt_range $arrivals $below] before_low before_high
      lassign [clock_vt_range $after $below] low high
      lassign [clock_vt_range $slacks $below] slack
      if {$low < $lower || $slack < $::clock_vt_setup_margin} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        dict set refused [$driver getName] 1
        incr undone
        utl::info FLW 991 [format "Clock Vt trim: %s stays %s, because SLVT takes its sinks to %.1f ps with %.1f ps of setup." \
          [$driver getName] $master $low $slack]
        continue
      }
      dict set ::clock_vt_swapped [$driver getName] $driver
      incr count
      utl::info FLW 992 [format "Clock Vt trim: %s %s to SLVT, %d sinks from %.1f-%.1f to %.1f-%.1f ps." \
        [$driver getName] $master [llength $below] $before_low $before_high $low $high]
    }
    if {$undone > 0} {
      clock_retime
    }
  }
  return $count
}

# REPORT
# Sinks still outside the bounds are counted with their least setup slack, which tells a sink held back by its
# setup margin from one that ran out of LVT cells.
proc clock_vt_left {kind lower upper message} {
  set arrivals [clock_vt_arrivals]
  set slacks [clock_vt_slacks]
  set early {}
  set late {}
  foreach name [dict get $::clock_vt_groups $kind] {
    if {[dict get $arrivals $name] < $lower} {
      lappend early $name
    } elseif {[dict get $arrivals $name] > $upper} {
      lappend late $name
    }
  }
  foreach side {early late} bound [list $lower $upper] {
    set names [set $side]
    if {[llength $names] > 0} {
      lassign [clock_vt_range $arrivals $names] low high
      lassign [clock_vt_range $slacks $names] slack
      utl::warn FLW $message [format "Clock Vt trim: %d %s sinks %s %.1f ps, at %.1f to %.1f ps, least setup slack %.1f ps." \
        [llength $names] $kind [dict get {early before late after} $side] $bound $low $high $slack]
    }
  }
}

# The figures of the targets: top registers against the bank port registers, and axi_clk against the clk
# crossing registers.
proc clock_vt_report {label} {
  set arrivals [clock_vt_arrivals]
  lassign [clock_vt_range $arrivals [dict get $::clock_vt_groups bank]] bank_low bank_high
  lassign [clock_vt_range $arrivals [dict get $::clock_vt_groups clk]] low high
  set skew [expr {max($high - $bank_low - $::clock_vt_bank_low, $bank_high + $::clock_vt_bank_high - $low)}]
  utl::info FLW 993 [format "Clock Vt trim, %s: bank clock pins %.1f to %.1f ps, top registers %.1f to %.1f ps, skew to the bank port registers %.1f ps." \
    $label $bank_low $bank_high $low $high $skew]
  lassign [clock_vt_range $arrivals $::clock_vt_core] core_low core_high
  lassign [clock_vt_range $arrivals [dict get $::clock_vt_groups axi_clk]] axi_low axi_high
  set crossing [expr {max($axi_high - $core_low, $core_high - $axi_low)}]
  utl::info FLW 994 [format "Clock Vt trim, %s: clk crossing registers %.1f to %.1f ps, axi_clk registers %.1f to %.1f ps, skew %.1f ps." \
    $label $core_low $core_high $axi_low $axi_high $crossing]
}

set_case_analysis 0 [get_ports scan_en]
clock_retime
set ::clock_vt_swapped {}
set ::clock_vt_core [lmap pin [lindex [clock_crossing] 0] {get_full_name $pin}]
clock_vt_report before

# BANK CLOCK PINS
# A bank pin cannot be made later, so every bank moves toward the earliest one. That leaves the top registers the
# widest window, which reaches from the latest bank pin to the earliest.
set arrivals [clock_vt_arrivals]
lassign [clock_vt_range $arrivals [dict get $::clock_vt_groups bank]] bank_low
set swaps [clock_vt_pull bank $bank_low [expr {$bank_low + $::clock_vt_bank_tolerance}]]

# TOP REGISTERS AGAINST THE BANKS
set arrivals [clock_vt_arrivals]
lassign [clock_vt_range $arrivals [dict get $::clock_vt_groups bank]] bank_low bank_high
set lower [expr {$bank_high + $::clock_vt_bank_high - $::clock_vt_skew}]
set upper [expr {$bank_low + $::clock_vt_bank_low + $::clock_vt_skew}]
incr swaps [clock_vt_pull clk $lower $upper]
clock_vt_left clk $lower $upper 995

# AXI_CLK AGAINST CLK
# Nearly every axi_clk register crosses to clk, so all of them are held to the window around the clk crossing
# registers.
set arrivals [clock_vt_arrivals]
lassign [clock_vt_range $arrivals $::clock_vt_core] core_low core_high
set lower [expr {$core_high - $::clock_vt_skew}]
set upper [expr {$core_low + $::clock_vt_skew}]
incr swaps [clock_vt_pull axi_clk $lower $upper]
clock_vt_left axi_clk $lower $upper 996

clock_vt_report after
unset_case_analysis [get_ports scan_en]
clock_retime
utl::info FLW 997 "Clock Vt trim swapped $swaps clock cells to SLVT."

