# HELD CELLS
# The clock tree is frozen, so its buffers and gates are held with the registers. So is every cell in the given
# lists of cells short of hold at FF, so that a repair speeds up only paths whose hold can spare it. Returns the
# held instances by name.
proc round_held_cells {block lists} {
  set held {}
  foreach file $lists {
    set list [open $file]
    while {[gets $list line] >= 0} {
      set inst [$block findInst [lindex $line 0]]
      if {$inst eq "NULL"} {
        utl::error FLW 994 "[lindex $line 0] of $file is not in the design."
      }
      dict set held [$inst getName] $inst
    }
    close $list
  }
  foreach register [all_registers -cells] {
    set inst [sta::sta_to_db_inst $register]
    dict set held [$inst getName] $inst
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set held [$inst getName] $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set held [$inst getName] $inst
      }
    }
  }
  return $held
}
