# Timing view (Liberty) of one level at one corner, and its abstract LEF with the slow corner. The bank's views for
# the top and the hand-off views of both levels and revisions come from this script.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set corner_codes {slow SS typical TT fast FF}

# LIBRARIES
# One corner only, because with several loaded the fast view took the slow clock-to-output.
source flow/common/libraries.tcl
read_asap7_libraries [dict get $corner_codes $corner]
if {[info exists ::env(HANDOFF_BANK_LIB)]} {
  read_liberty [string map [list {{corner}} $corner] $::env(HANDOFF_BANK_LIB)]
}

# DATABASE AND CLOCKS
read_db $::env(HANDOFF_ODB)
read_sdc flow/handoff/${level}_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# VIEWS
set lib_file $::env(HANDOFF_DIR)/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$level.lef
}

# CLOCK TREE PATHS
# The timer writes each clock pin's min and max clock tree path from the block's own registers. The top's view gave
# a min above its max for a rising clk edge at the slow corner, figures that must not balance the chip's clock, so the
# top's view leaves both out and the insertion at its own registers is printed for the integration notes instead.
# The bank's figures stand, and a min above its max stops the run.
proc clock_tree_groups {text} {
  set groups {}
  set start 0
  while {[regexp -indices -start $start {timing\(\) \{} $text found]} {
    set open [lindex $found 1]
    set depth 1
    for {set index [expr {$open + 1}]} {$depth > 0} {incr index} {
      switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
        "" { utl::error FLW 925 "Unbalanced timing group in the view." }
      }
    }
    set body [string range $text [lindex $found 0] [expr {$index - 1}]]
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $body -> kind]} {
      lappend groups [list [lindex $found 0] [expr {$index - 1}] $kind $body]
    }
    set start $index
  }
  return $groups
}

set channel [open $lib_file]
set text [read $channel]
close $channel
set groups [clock_tree_groups $text]
if {$level eq "ptr_top"} {
  foreach group [lreverse $groups] {
    lassign $group first last kind
    set line_start [expr {[string last "\n" $text $first] + 1}]
    set text [string replace $text $line_start [expr {$last + 1}] ""]
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
  puts "views $level $corner: [llength $groups] clock tree path groups left out"

  foreach clock_name {clk axi_clk} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      lappend arrivals [expr {[$path arrival] * 1e12}]
    }
    if {[llength $arrivals] == 0} {
      utl::error FLW 926 "No register of the top on $clock_name."
    }
    puts [format "views %s %s: %s insertion at %d registers, %.1f to %.1f ps, mean %.1f ps" $level $corner \
      $clock_name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
} else {
  set figures {}
  foreach group $groups {
    lassign $group first last kind body
    foreach edge {rise fall} {
      set pattern [format {cell_%s\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $edge]
      if {![regexp $pattern $body -> value]} {
        utl::error FLW 925 "No scalar $edge figure in a $kind clock tree path group."
      }
      dict lappend figures $edge $kind $value
    }
  }
  dict for {edge pairs} $figures {
    if {[dict exists $pairs min] && [dict exists $pairs max] && [dict get $pairs min] > [dict get $pairs max]} {
      utl::error FLW 925 "Clock tree path of the $edge edge: min [dict get $pairs min] above max [dict get $pairs max]."
    }
  }
  puts "views $level $corner: clock tree paths $figures"
}

# PORT LIMITS
source flow/handoff/port_limits.tcl
set output_load [output_load_budget $::env(HANDOFF_FUNC_SDC)]
set input_limits [input_slew_limits $::env(HANDOFF_PIN_SLEW)]
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
add_port_limits $lib_file $input_limits $output_load $supplies
set tightened [dict filter $input_limits script {port slew} {expr {$slew < $::env(HANDOFF_PIN_SLEW)}}]
puts "views $level $corner: outputs at most $output_load fF beyond their own capacitance; [dict size $input_limits] inputs,\
  [dict size $tightened] of them under $::env(HANDOFF_PIN_SLEW) ps"
dict for {port slew} $tightened {
  puts "  input $port max_transition $slew"
}
