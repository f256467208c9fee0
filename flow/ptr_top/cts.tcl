source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl

# PLACED CLOCK BUFFERS
proc clock_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  clock_place $inst $x $y
  return $output
}

# Half and quarter levels of the H-tree from the spine center. Each quarter buffer feeds the two bank columns on
# either side of it, so every column is three equal hops from the center. Returns the feeding net of each column.
proc clock_h_tree {prefix input center_x spine_y hop} {
  global clock_cell
  set feeds {}
  foreach side {0 1} {
    set direction [expr {2 * $side - 1}]
    set half [clock_buffer ${prefix}_half$side $clock_cell $input [expr {$center_x + $direction * $hop}] $spine_y]
    set quarter [clock_buffer ${prefix}_quarter$side $clock_cell $half [expr {$center_x + 2 * $direction * $hop}] \
      $spine_y]
    dict set feeds [expr {2 * $side}] $quarter
    dict set feeds [expr {2 * $side + 1}] $quarter
  }
  return $feeds
}

# Splits a tap's sinks, each {iterm x y} in um, in two halves along the longer side of their bounding box.
proc clock_halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc clock_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A binary tree of placed buffers from INPUT down to taps of equal depth. Each level halves the sinks of a node
# along its longer side, and each buffer stands at the centroid of the sinks below it, so that no net of the tree
# drives more than two loads or spans more than half its parent's region. The taps are named like
# PREFIX_tapSUFFIX and the inner nodes like PREFIX_nodeSUFFIX. Returns the taps' output nets.
proc clock_subtree {name suffix input items depth x y} {
  global clock_cell
  if {$depth == 0} {
    set net [clock_buffer [format $name tap]$suffix $clock_cell $input $x $y]
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    return [list $net]
  }
  set node [clock_buffer [format $name node]$suffix $clock_cell $input $x $y]
  set nets {}
  foreach half [clock_halves $items] bit {0 1} {
    lassign [clock_centroid $half] half_x half_y
    lappend nets {*}[clock_subtree $name ${suffix}_$bit $node $half [expr {$depth - 1}] $half_x $half_y]
  }
  return $nets
}

proc clock_is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# CLOCK WIRE ESTIMATE
# The common setting estimates clock wires on M5 (19 ohm/um), but the routed clock nets of the top also run on M2
# to M4 to reach their pins: 242 clock nets of the top's routed database in the first make signoff, 8,220 um in
# all, extracted at 48.8 ohm/um and 0.171 fF/um. The tree, its balance and the hold repair of this stage use the
# extracted figures.
set_wire_rc -clock -resistance 4.88e-2 -capacitance 1.71e-1

# SETTINGS
global clock_cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_cell $::env(CLOCK_TRUNK_CELL)
set banks [bank_instances $block]

# BANK CLOCK PINS
# The banks come off clk so that the tree builder never sees them. The bank H-tree drives them below.
set columns {}
set pin_ys {}
foreach entry $banks {
  set pin [[lindex $entry 1] findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend columns [expr {round($x / double($dbu) * 100) / 100.0}] $pin
  lappend pin_ys [expr {$y / double($dbu)}]
  $pin disconnect
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "expected four bank columns, found [llength $column_xs]"
}

# GEOMETRY
# The bank columns stand at one, three, five and seven eighths of the spine, so a binary tree from the spine center
# reaches all four with equal wire. The spine center line lies halfway between the north and south bank pins.
set hop [expr {([lindex $column_xs 1] - [lindex $column_xs 0]) / 2}]
set center_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
utl::info FLW 940 [format "Clock H-tree: center %.2f %.2f um, hop %.2f um." $center_x $spine_y $hop]

# TRUNKS
# Each clock port gets a chain of equal hops along the spine center line to the center. The axi_clk trunk runs one
# row north of the clk trunk, with its buffers at the same x.
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set trunk_ends {}
foreach port {clk axi_clk} offset [list 0 $row] {
  set net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
  set hops [expr {int(ceil(($center_x - $port_x / double($dbu)) / $hop - 0.01))}]
  set name [string map {_clk {}} $port]
  set y [expr {$spine_y + $offset}]
  set chain [clock_buffer ${name}_trunk0 $clock_cell $net [expr {$port_x / double($dbu) + 1}] $y]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getName] ne "${name}_trunk0"} {
      dict lappend trunk_ends ${port}_sinks $iterm
    }
  }
  for {set index 1} {$index <= $hops} {incr index} {
    set chain [clock_buffer ${name}_trunk$index $clock_cell $chain \
      [expr {$center_x - ($hops - $index) * $hop}] $y]
  }
  dict set trunk_ends $port $chain
}

# BANK TREE
set feeds [clock_h_tree clk_bank [dict get $trunk_ends clk] $center_x $spine_y $hop]
foreach column {0 1 2 3} x $column_xs {
  set net [clock_buffer clk_bank_column$column $clock_cell [dict get $feeds $column] $x $spine_y]
  foreach pin [dict get $columns $x] {
    $pin connect $net
  }
}

# REGISTER TREES
# The register tree of each clock has the same hops as the bank tree. At each column one tree drives the registers
# of that quarter of the spine and another its clock gates. Each is a binary tree of placed buffers (clock_subtree)
# down to taps of at most CLOCK_TAP_REGISTERS registers or CLOCK_TAP_GATES gates, and the tree builder makes the
# leaves below each tap. With one tap for the 1,117 registers of the west quarter, the tree builder's second
# level drove 17 leaf buffers over 93 um of wire, and the ingress registers there were clocked 40 ps later on the
# extracted database than on the estimate (design review, T24). The gated registers sit a gate and a tree level
# deeper, so the taps are delayed apart after the tree (clock_balance.tcl), as are the columns, whose register
# counts differ by a factor of fifty. axi_clk has taps only where it has registers.
set leaf_nets {}
set tap_limits [dict create registers $::env(CLOCK_TAP_REGISTERS) gates $::env(CLOCK_TAP_GATES)]
foreach port {clk axi_clk} {
  set name [string map {_clk {}} $port]
  set feeds [clock_h_tree ${name}_register [dict get $trunk_ends $port] $center_x $spine_y $hop]
  set sinks {}
  foreach iterm [dict get $trunk_ends ${port}_sinks] {
    lassign [$iterm getAvgXY] found x y
    set column [expr {min(3, max(0, int(floor(($x / double($dbu) - $center_x) / (2 * $hop) + 2))))}]
    dict lappend sinks "$column [expr {[clock_is_gate $iterm] ? "gates" : "registers"}]" $iterm
  }
  foreach column {0 1 2 3} x $column_xs {
    foreach kind {registers gates} {
      if {![dict exists $sinks "$column $kind"]} {
        continue
      }
      set items {}
      foreach iterm [dict get $sinks "$column $kind"] {
        lassign [$iterm getAvgXY] found sink_x sink_y
        lappend items [list $iterm [expr {$sink_x / double($dbu)}] [expr {$sink_y / double($dbu)}]]
      }
      set limit [dict get $tap_limits $kind]
      set depth [expr {[llength $items] > $limit ? int(ceil(log([llength $items] / double($limit)) / log(2))) : 0}]
      set taps [clock_subtree ${name}_%s${column}_$kind "" [dict get $feeds $column] $items $depth $x $spine_y]
      utl::info FLW 943 "[llength $items] $kind on $port in column $column: [llength $taps] taps at depth $depth."
      lappend leaf_nets {*}$taps
    }
  }
}

# UNUSED BRANCHES
# axi_clk has no registers in the east half of the spine, so its branches there drive nothing and come out.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clk|axi)_(bank|register)_} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}

# LEAVES
# The tree builder runs only below the listed nets. A clock gate's output net needs its own entry, or the gate
# drives its registers unbuffered. The names go as one plain string, because the tree builder splits it at blanks
# and would keep the braces of a Tcl list around the escaped names.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets $gated
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join [lmap net $leaf_nets {$net getName}]]]
utl::info FLW 941 "Clock trunks and H-trees placed. The tree builder takes [llength $leaf_nets] leaf nets."
