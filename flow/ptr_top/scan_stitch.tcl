source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl

set block [ord::get_db_block]

proc net_of {block term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[string map {/ _ [ _ ] {}} [$term getName]]"]
    $term connect $net
  }
  return $net
}

set banks [bank_instances $block]

# BANK CHAINS
# The RTL joins scan_in[k] and the four chains of u_bank{k}. A different net on any of these pins means that the
# netlist no longer matches the RTL, and equivalence would fail at sign-off.
for {set chain 0} {$chain < 8} {incr chain} {
  set bank [lindex $banks $chain 1]
  set expected [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set bank_chain 0} {$bank_chain < 4} {incr bank_chain} {
    set scan_in [$bank findITerm "scan_in\[$bank_chain\]"]
    if {$scan_in eq "NULL" || $expected eq "NULL" || [$scan_in getNet] ne $expected} {
      error "[$bank getName]/scan_in\[$bank_chain\] is not wired as in the RTL"
    }
    set expected [[$bank findITerm "scan_out\[$bank_chain\]"] getNet]
  }
  if {$expected eq "NULL" || [[$block findBTerm "scan_out\[$chain\]"] getNet] ne $expected
      || [llength [$expected getITerms]] != 1} {
    error "scan_out\[$chain\] is not driven by [$bank getName]/scan_out\[3\] alone"
  }
}

# TOP SEGMENTS
# The flops are cut into four columns of equal count west to east, and each column into a north half for chains
# 0 to 3 and a south half for chains 4 to 7, so that every segment stays on its bank's side of the spine.
set flops [lsort -integer -index 1 [scan_flops $block]]
set count [llength $flops]
for {set column 0} {$column < 4} {incr column} {
  set first [expr {$column * $count / 4}]
  set last [expr {($column + 1) * $count / 4 - 1}]
  set part [lsort -integer -index 2 [lrange $flops $first $last]]
  set half [expr {[llength $part] / 2}]
  set segment($column) [lrange $part $half end]
  set segment([expr {$column + 4}]) [lrange $part 0 [expr {$half - 1}]]
}

# Each segment runs east to west in 3 um columns, alternately up and down, so that it ends near the west-edge
# scan_out port. Flops that sample a port directly (the first reset synchronizer stages) lead their segment,
# because one of them as the last flop before scan_out would break the synchronizer rule at sign-off.
set bin [expr {3 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < 8} {incr chain} {
  set ordered {}
  foreach flop $segment($chain) {
    lassign $flop inst x y
    set column [expr {$x / $bin}]
    set key [expr {$column % 2 ? -$y : $y}]
    set data [[$inst findITerm D] getNet]
    set from_port [expr {$data ne "NULL" && [llength [$data getBTerms]] > 0}]
    lappend ordered [list [expr {!$from_port}] $column $key $inst]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -decreasing -index 1 $ordered]
  set segment($chain) [lsort -integer -index 0 $ordered]
}

# STITCHING
# Each segment goes between the last bank chain and scan_out[k], so the bank pins keep their RTL nets. The bank
# output moves to a net of its own, because a net that keeps the port's name after the port has left it is
# written out as the port itself.
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set bank_out [[lindex $banks $chain 1] findITerm "scan_out\[3\]"]
  $bank_out disconnect
  $port disconnect
  odb::dbNet_destroy $port_net
  set previous [net_of $block $bank_out]

  foreach entry $segment($chain) {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN]]
  }

  $port connect $previous
  puts "scan: chain $chain runs through the four chains of [lindex $banks $chain 0] and [llength $segment($chain)] top flops"
}
