# BANKS BY NAME
proc bank_instances {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ptr_bank"} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  set banks [lsort -dictionary -index 0 $banks]
  if {[llength $banks] != 8} {
    error "expected 8 instances of ptr_bank, found [llength $banks]"
  }
  return $banks
}
