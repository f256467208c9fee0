set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# DATABASE
source flow/common/libraries.tcl
read_asap7_libraries SS
if {[info exists ::env(HANDOFF_BANK_LIB)]} {
  read_liberty [string map [list {{corner}} slow] $::env(HANDOFF_BANK_LIB)]
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The committed constraints count port delays from the register nearest the mean clock arrival, which only the
# routed database can name. They are read on it at the slow corner and written out with that register's clock pin
# as the reference, so the hand-off SDC needs no project script.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 2 $::env(HANDOFF_DIR)/${level}_$mode.sdc
