# PADDING OF CELLS WITH SIX INPUTS OR MORE
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL). On the bank of the RTL of 509b848, detailed routing left
# 227 violations after eleven iterations, all within 20 um of one another, where some 300 OA33x2 cells of the pending
# table's one-hot read multiplexers stood side by side: nine pins in ten sites each, on select nets of 30 loads. The
# global route's own iterations overflowed there first (234 of its 369 congested cells at iteration 5). Each
# combinational cell with six inputs or more keeps one free site on each side, so that its pins can be reached on M2
# and M3 past its neighbours.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  if {$inputs >= 6} {
    dict incr masters [$master getName]
  }
}
if {[dict size $masters] == 0} {
  utl::error FLW 903 "No cell with six inputs or more to pad."
}
set padded 0
dict for {name count} $masters {
  set_placement_padding -masters $name -left 1 -right 1
  incr padded $count
  utl::info FLW 904 "Padding one site each side: $count cells of $name."
}
utl::info FLW 905 "Padded $padded cells of [dict size $masters] masters with six inputs or more."
