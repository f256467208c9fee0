source $::env(PROJECT_ROOT)/flow/common/scan.tcl

scan_replace_flops scan_en
