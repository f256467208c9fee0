source $::env(PROJECT_ROOT)/flow/common/clock.tcl

clock_detach_srams clk
