# PADDING OF CELLS WITH SIX INPUTS OR MORE
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL). The pending table's one-hot read multiplexers map to
# OA33x2 and similar and-or cells, up to nine pins in ten sites, which global placement packs side by side on their
# wide select nets, and the detailed route then cannot reach their pins (design review T28). Each combinational cell
# with six inputs or more keeps two free sites on each side. The global placer ignores this padding, so the cells
# keep their global places and only the detailed placement spreads them.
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
  set_placement_padding -masters $name -left 2 -right 2
  incr padded $count
  utl::info FLW 904 "Padding two sites each side: $count cells of $name."
}
utl::info FLW 905 "Padded $padded cells of [dict size $masters] masters with six inputs or more."
