source $::env(PROJECT_ROOT)/constraints/ptr_top_func.sdc

# SCAN ENABLE
# Released in the flow, so that the resizer also times the shift paths (QN to SI) and repairs their hold.
unset_case_analysis [get_ports scan_en]
