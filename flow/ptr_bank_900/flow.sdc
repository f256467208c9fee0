source $::env(PROJECT_ROOT)/constraints/ptr_bank_func_900.sdc

# SCAN ENABLE
# Released in the rounds, so that hold repair also covers the shift paths (QN to SI).
unset_case_analysis [get_ports scan_en]
