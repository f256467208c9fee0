# GATED CLOCK TREES WITHOUT THE NON-DEFAULT RULE
# Sourced before the global route. The tree builder gives the nets of every tree double spacing on every layer
# (CTS_NDR_*), the trees behind clock gates as well as the clock port's own. A gated tree drives one queue entry,
# pending record or store entry from a few micrometres away, so its spacing buys little, while the gated roots run
# side by side through the areas where the detailed route's last violations lay (design review T28 for the bank,
# T29 for the top). The rule is taken off every net whose tree starts at a clock gate, and kept on the tree that
# starts at the clock port.
set block [ord::get_db_block]

# The master of the cell that starts the tree of a clock net, found by walking up through the tree's buffers; empty
# for a tree that starts at a port.
proc gated_tree_root_master {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match "BUF*" $master]} {
      return $master
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      utl::error FLW 908 "Clock buffer [$inst getName] has no input net"
    }
    set net $input
  }
  utl::error FLW 908 "No start found for the tree of [$net getName]"
}

set gated_ndr_removed 0
set port_ndr_kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set root [gated_tree_root_master $net]
  if {[string match "ICG*" $root]} {
    $net setNonDefaultRule NULL
    incr gated_ndr_removed
  } elseif {$root eq ""} {
    incr port_ndr_kept
  } else {
    utl::error FLW 908 "Net [$net getName] has a non-default rule and a tree that starts at $root"
  }
}
if {$gated_ndr_removed == 0 || $port_ndr_kept == 0} {
  utl::error FLW 909 "Expected rules on gated and port trees: $gated_ndr_removed gated, $port_ndr_kept port"
}
puts "gated clock trees: non-default rule taken off $gated_ndr_removed nets, kept on $port_ndr_kept of the port's tree"
