source $::env(PROJECT_ROOT)/flow/ptr_top/bank_rows.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_split.tcl

# Places one repeater at x y that takes over the given load pins of net. Returns the repeater.
proc channel_repeater {net loads name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CHANNEL_REPEATER_CELL)]
  return [eco_buffer_loads $block $net $loads $master $name ${name}_net $x $y]
}

# Cuts the channel net of one edge port at stations listed from the pin toward the spine. Returns the
# repeaters and the nets between the port buffer and the last repeater.
proc channel_stations {port_buffer direction x stations} {
  set base channel_[regsub -all {[^A-Za-z0-9_]} [$port_buffer getName] _]
  set repeaters {}
  if {$direction eq "INPUT"} {
    set net [[$port_buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    for {set index [llength $stations]} {$index > 0} {incr index -1} {
      set y [lindex $stations [expr {$index - 1}]]
      set repeater [channel_repeater $net $loads ${base}_$index $x $y]
      set repeaters [linsert $repeaters 0 $repeater]
      set loads [list [$repeater findITerm A]]
    }
  } else {
    set net [[$port_buffer findITerm A] getNet]
    set loads [list [$port_buffer findITerm A]]
    set index 0
    foreach y $stations {
      set repeater [channel_repeater $net $loads ${base}_[incr index] $x $y]
      lappend repeaters $repeater
      set loads [list [$repeater findITerm A]]
    }
  }

  # Nets inside the chain
  set chain [concat [list $port_buffer] $repeaters]
  set inner {}
  foreach inst $chain {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] in $chain} {
      lappend inner $net
    }
  }
  return [list $repeaters $inner]
}

# CHANNEL REPEATERS
# The report and AXI pins at the north and south edges sit at the mouths of the center channels, which hold no
# logic, so each of their nets would run about 185 um on one wire. Extraction puts the coupling capacitance of
# such a straight wire at one end, where the estimate splits it, and read up to 1.9 times the estimated wire
# delay. The wire is cut into segments of at most CHANNEL_REPEATER_SPACING, with the last repeater at the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [bank_rows_spine] spine_bottom spine_top
set spacing [expr {$::env(CHANNEL_REPEATER_SPACING) * $dbu}]
set height [[[lindex [$block getRows] 0] getSite] getHeight]

set ports 0
set added {}
set held_nets {}
set chain_cells {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set edge [$die yMax]
    set spine_edge [expr {$spine_top - $height}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge [$die yMin]
    set spine_edge $spine_bottom
  } else {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # Port buffer
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    utl::warn FLW 960 "Edge port [$bterm getName] has no single port buffer, so its channel wire is not cut."
    continue
  }
  set port_buffer [[lindex $iterms 0] getInst]
  set master [[$port_buffer getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  if {![string match BUF* $master]} {
    utl::warn FLW 961 "Edge port [$bterm getName] ends on $master, so its channel wire is not cut."
    continue
  }

  # Stations
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set distance [expr {abs($spine_edge - $edge)}]
  set count [expr {int(ceil(double($distance) / $spacing))}]
  set stations {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend stations [expr {round($edge + ($spine_edge - $edge) * $index / double($count))}]
  }
  set pin_row [expr {$edge == [$die yMax] ? [$core yMax] - $height : [$core yMin]}]
  $port_buffer setLocation [expr {$x - [[$port_buffer getMaster] getWidth] / 2}] $pin_row

  lassign [channel_stations $port_buffer [$bterm getIoType] $x $stations] repeaters inner
  lappend added {*}$repeaters
  lappend held_nets {*}$inner
  foreach inst [concat [list $port_buffer] $repeaters] {
    dict set chain_cells $inst 1
  }
  incr ports
}

# LOGIC OUT OF THE BANK ROWS
# The pins pull logic and the placer's own buffers into the channels and edge strips. They are moved to the
# spine edge now, so that the repair after placement buffers the station nets toward their real loads.
set moved 0
foreach inst [bank_rows_cells] {
  if {[dict exists $chain_cells $inst] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  bank_rows_to_spine $inst
  incr moved
}
utl::info FLW 962 "Moved $moved cells from the bank rows to the spine edge."

# The chain nets are kept from repair, which would otherwise remove repeaters it finds redundant on the
# placement estimate. The repeaters themselves can still be resized.
foreach net $held_nets {
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 963 "Cut the channel wires of $ports edge ports with [llength $added] repeaters,\
  [llength $held_nets] nets held."
