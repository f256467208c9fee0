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

# Each segment runs west to east in 3 um columns, alternately up and down. Flops that sample a port directly (the
# first reset synchronizer stages) lead their segment, so that none of them is the last top flop before a bank.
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
  set ordered [lsort -integer -index 1 $ordered]
  set segment($chain) [lsort -integer -index 0 $ordered]
}

# STITCHING
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [net_of $block [$block findBTerm "scan_in\[$chain\]"]]
  foreach entry $segment($chain) {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN]]
  }

  set bank [lindex $banks $chain 1]
  for {set bank_chain 0} {$bank_chain < 4} {incr bank_chain} {
    set scan_in [$bank findITerm "scan_in\[$bank_chain\]"]
    set scan_out [$bank findITerm "scan_out\[$bank_chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "[$bank getName] has no scan_in or scan_out \[$bank_chain\]"
    }
    set tied [$scan_in getNet]
    $scan_in disconnect
    if {$tied ne "NULL"} {
      scan_sweep_net $tied
    }
    $scan_in connect $previous
    set previous [net_of $block $scan_out]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    scan_sweep_net $tied
  }
  $port connect $previous
  puts "scan: chain $chain has [llength $segment($chain)] top flops and the four chains of [$bank getName]"
}
