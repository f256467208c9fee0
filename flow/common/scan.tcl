# SCAN FLOPS
# odb refuses swapMaster between masters with different pins, so each DFFHQN is rebuilt under its
# own name as the SDFH of the same drive and Vt.
proc scan_replace_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }

  utl::info FLW 901 "Replaced $count flops by scan flops."
  return $count
}

# Each scan flop with its location, as {inst x y}.
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

# CHAINS
# Each chain takes an equal share of the flops in a strip from west to east. It runs north through
# the west half of its strip and back south through the east half, so both ends lie near the spine
# edge. No chain ends on a flop that matches avoid_last (a synchronizer's first stage).
proc scan_stitch_chains {in_ports out_ports {avoid_last {}}} {
  set flops [lsort -integer -index 1 [scan_flops [ord::get_db_block]]]

  set chains [llength $in_ports]
  set total [llength $flops]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set first [expr {$last + 1}]

    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    set order [lmap entry $order {lindex $entry 0}]

    set tail [lindex $order end]
    foreach pattern $avoid_last {
      if {[string match $pattern [$tail getName]]} {
        set order [lreplace $order end-1 end $tail [lindex $order end-1]]
        break
      }
    }

    scan_connect_chain [lindex $in_ports $chain] [lindex $out_ports $chain] $order
  }
  utl::info FLW 902 "Stitched $total scan flops into $chains chains."
}

proc scan_connect_chain {in_port out_port order} {
  set block [ord::get_db_block]

  set in_term [$block findBTerm $in_port]
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block $in_port]
    $in_term connect $source
  }
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # The port was tied low in the RTL, so its old driver is swept away.
  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $source
  if {$old_net ne "NULL"} {
    scan_sweep_net $old_net
  }
}

# Remove a net that drives nothing, with its drivers and whatever then drives nothing in turn.
proc scan_sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }

  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      scan_sweep_net $input
    }
  }
}
