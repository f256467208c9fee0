source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# SCAN FLOPS
scan_replace_flops scan_en

# Any other register type would fall outside the chains.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match {SDFH*} [$master getName]] && ![string match {ICG*} [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan version"
  }
}
