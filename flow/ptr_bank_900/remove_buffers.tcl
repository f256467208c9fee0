# BUFFER REMOVAL
# Each buffer that the choose session listed goes, and its loads join its input net. That net loses its wires
# here, because it carries no instance that the apply session routes again.
set list [open $::env(RESULTS_DIR)/removed_buffers.txt]
set removed 0
while {[gets $list name] >= 0} {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 988 "No buffer $name to remove."
  }
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  eco_destroy_wires [list $in_net $out_net]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  incr removed
}
close $list
utl::info FLW 989 "Removed $removed buffers."
