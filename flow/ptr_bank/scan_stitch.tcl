source $::env(PROJECT_ROOT)/flow/common/scan.tcl

set chains {0 1 2 3}
scan_stitch_chains [lmap k $chains {string cat scan_in\[$k\]}] [lmap k $chains {string cat scan_out\[$k\]}]
