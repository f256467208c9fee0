source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc names {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    lappend found [get_name $port]
  }
  return $found
}

# SPINE AND CENTER CHANNEL
set banks [lmap entry [bank_instances $block] {list [lindex $entry 0] [[lindex $entry 1] getBBox]}]
set spine_top [expr {[[lindex $banks 0 1] yMin] / double($dbu)}]
set spine_bottom [expr {[[lindex $banks 4 1] yMax] / double($dbu)}]
set north_channel [list [expr {[[lindex $banks 1 1] xMax] / double($dbu)}] [expr {[[lindex $banks 2 1] xMin] / double($dbu)}]]
set south_channel [list [expr {[[lindex $banks 5 1] xMax] / double($dbu)}] [expr {[[lindex $banks 6 1] xMin] / double($dbu)}]]

# WEST EDGE
# Lane 0 takes the upper part of the spine end and lane 1 the lower, with clocks, resets and test between them.
set middle [expr {($spine_top + $spine_bottom) / 2}]
set lane0 [concat [names ord0_*] [names dec0_*]]
set lane1 [concat [names ord1_*] [names dec1_*]]
set control [concat [names {clk axi_clk rst_n axi_rst_n scan_en}] [names scan_in*] [names scan_out*]]
set_io_pin_constraint -pin_names $lane0 -region left:[expr {$middle + 5}]-[expr {$spine_top - 1}]
set_io_pin_constraint -pin_names $control -region left:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names $lane1 -region left:[expr {$spine_bottom + 1}]-[expr {$middle - 5}]

# NORTH AND SOUTH EDGES
set_io_pin_constraint -pin_names [names exe_*] -region top:[join $north_channel -]
set_io_pin_constraint -pin_names [concat [names s_axi_*] [names sts_*]] -region bottom:[join $south_channel -]

# STRAP CLEARANCE
# The core reaches the west die edge, so the M6 straps end on it, and a pin on a track beside a strap breaks M6
# spacing that the router cannot mend. Every strap that comes within a micron of an edge on one of that edge's
# pin layers is kept out of the pin placer's reach, with two tracks of clearance on each side. One track left
# pins 0.048 um from a wide M6 strap, which needs 0.072 um, and two tracks (0.128 um on M6) leave at least 0.12 um.
set die [$block getDieArea]
set pin_layers [dict create left $::env(IO_PLACER_H) right $::env(IO_PLACER_H) \
  top $::env(IO_PLACER_V) bottom $::env(IO_PLACER_V)]
set reach [expr {round(1.0 * $dbu)}]
set excluded {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set clearance [expr {2 * [$layer getPitch] / double($dbu)}]
      set near [dict create \
        left [expr {[$box xMin] - [$die xMin] < $reach}] right [expr {[$die xMax] - [$box xMax] < $reach}] \
        bottom [expr {[$box yMin] - [$die yMin] < $reach}] top [expr {[$die yMax] - [$box yMax] < $reach}]]
      dict for {edge layers} $pin_layers {
        if {![dict get $near $edge] || [$layer getName] ni $layers} {
          continue
        }
        if {$edge in {left right}} {
          set low [expr {[$box yMin] / double($dbu) - $clearance}]
          set high [expr {[$box yMax] / double($dbu) + $clearance}]
        } else {
          set low [expr {[$box xMin] / double($dbu) - $clearance}]
          set high [expr {[$box xMax] / double($dbu) + $clearance}]
        }
        dict set excluded "$edge:$low-$high" 1
      }
    }
  }
}
foreach span [dict keys $excluded] {
  lappend ::env(PLACE_PINS_ARGS) -exclude $span
}
utl::info FLW 933 "Kept [dict size $excluded] strap spans at the die edges clear of the pin placer."
