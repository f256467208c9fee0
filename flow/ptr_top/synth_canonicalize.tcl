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

# REGISTER ARRAYS
# Arrays of registers are mapped to flip-flops word by word before the coarse synthesis. Left as memories, they
# are widened and merged (the sixteen 4-bit credit counters of a lane became two 32-bit words), and the flops then
# lose the element names by which the RTL check pairs them.
memory_collect
memory_map
opt_clean
