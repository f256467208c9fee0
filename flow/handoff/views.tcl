set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set corner_codes {slow SS typical TT fast FF}

# LIBRARIES
# One corner only, because with several loaded the fast view took the slow clock-to-output.
source flow/common/libraries.tcl
read_asap7_libraries [dict get $corner_codes $corner]
if {[info exists ::env(HANDOFF_BANK_LIB)]} {
  read_liberty [string map [list {{corner}} $corner] $::env(HANDOFF_BANK_LIB)]
}

# DATABASE AND CLOCKS
read_db $::env(HANDOFF_ODB)
read_sdc flow/handoff/${level}_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$level.lef
}
