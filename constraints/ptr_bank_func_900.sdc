# The 870 MHz constraints are read first, and only what follows the period is set again below. Modes, derates,
# drivers and loads stay exactly as they are there.
source [file join [file dirname [info script]] ptr_bank_func.sdc]

# CORE CLOCK
set clk_period 1111.1
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33.4 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SPINE INPUTS
set_input_delay {*}[at_mean_arrival clk] -max [expr {$input_share * $clk_period}] $spine_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $spine_inputs

# OUTPUTS TO THE JOIN UNIT
set_output_delay {*}[at_mean_arrival clk] -max [expr {$output_share * $clk_period}] [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
