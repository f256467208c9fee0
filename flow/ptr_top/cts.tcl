source $::env(PROJECT_ROOT)/flow/common/bank_instances.tcl

# BANK CLOCK PINS
# The tree builder would put the banks on one macro tree with the clock gates and then delay the whole register
# tree by the bank's insertion. The banks come off the clock net here and get a trunk of their own after the tree.
foreach entry [bank_instances [ord::get_db_block]] {
  [[lindex $entry 1] findITerm clk] disconnect
}
utl::info FLW 932 "Took the clock pins of the eight banks off clk for the tree."
