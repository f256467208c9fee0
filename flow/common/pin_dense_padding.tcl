# PADDING OF PIN-DENSE CELLS
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL). Wide and-or cells, up to nine pins in ten sites, which
# global placement packs side by side on their shared select nets, leave the detailed route no way to their pins
# (design review T28 for the bank, T29 for the top). Each combinational cell with PIN_DENSE_MIN_INPUTS inputs or
# more keeps two free sites on each side. The global placer ignores this padding, so the cells keep their global
# places and only the detailed placement spreads them. The padding lasts for this session only, so later
# legalizations do not keep it.
if {![info exists ::env(PIN_DENSE_MIN_INPUTS)] || ![string is integer -strict $::env(PIN_DENSE_MIN_INPUTS)]} {
  utl::error FLW 906 "PIN_DENSE_MIN_INPUTS must give the least number of inputs of a padded cell."
}
set min_inputs $::env(PIN_DENSE_MIN_INPUTS)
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
  if {$inputs >= $min_inputs} {
    dict incr masters [$master getName]
  }
}
if {[dict size $masters] == 0} {
  utl::error FLW 903 "No cell with $min_inputs inputs or more to pad."
}
set padded 0
dict for {name count} $masters {
  set_placement_padding -masters $name -left 2 -right 2
  incr padded $count
  utl::info FLW 904 "Padding two sites each side: $count cells of $name."
}
utl::info FLW 905 "Padded $padded cells of [dict size $masters] masters with $min_inputs inputs or more."
