foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(INSERTION_ODB)
read_sdc $::env(PROJECT_ROOT)/flow/handoff/ptr_bank_views.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne ""} {
  read_spef $::env(INSERTION_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# PORT REGISTERS
# An input port register takes D from its pin through buffers and at most three gates. An output port register
# drives its pin through buffers and inverters only.
set block [ord::get_db_block]
set registers {}

proc is_register {master} {
  return [regexp {^(SDFH|DFF)} $master]
}

proc follow_input {net depth} {
  global registers
  if {$depth > 3 || $net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set registers [$inst getName] input
      }
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      set step [expr {[regexp {^(BUF|HB)} $master] ? 0 : 1}]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          follow_input [$pin getNet] [expr {$depth + $step}]
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && $name ni {clk scan_en} && ![string match scan_in* $name]} {
    follow_input [$bterm getNet] 0
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[is_register $master]} {
      dict set registers [$driver getName] output
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# INSERTION
set arrivals {input {} output {}}
dict for {name side} $registers {
  set pin [sta::find_pin "$name/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  dict lappend arrivals $side [expr {[$path arrival] * 1e12}]
}
set all {}
dict for {side values} $arrivals {
  if {[llength $values] == 0} {
    error "no $side port registers found"
  }
  lappend all {*}$values
  puts [format "insertion: %d %s port registers, late %.1f to %.1f ps, mean %.1f ps" [llength $values] $side \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts [format "insertion: BANK_PORT_INSERTION = %.0f" [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
