# BANK PARAMETERS
# The front end copies the parameters and generate indices of a black box onto each instance, and the netlist
# reader of the placer takes none. They are removed, since the top never overrides the bank's parameters.
set dump [tee -q -s result.string dump t:ptr_bank]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:ptr_bank
}
