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
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptr_bank"} {
    lappend banks [list [$inst getName] [$inst getBBox]]
  }
}
set banks [lsort -dictionary -index 0 $banks]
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
