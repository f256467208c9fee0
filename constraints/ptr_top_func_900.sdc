# The 870 MHz constraints are read first, and only what follows the periods is set again below. Case analysis,
# drivers, loads, derates, the pin skew and the reset bound stay exactly as they are there.
source [file join [file dirname [info script]] ptr_top_func.sdc]

# CLOCKS
set clk_period 1111.1
set axi_period [expr {2 * $clk_period}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $axi_period) / 10}] [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

set_clock_uncertainty -setup [expr {ceil(0.3 * $axi_period) / 10 + $pin_skew}] -from [get_clocks clk] \
  -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10 + $pin_skew}] -from [get_clocks axi_clk] \
  -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]

set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# ORDER LANES AND DECISIONS
set_input_delay {*}$core_clock -max [expr {0.65 * $clk_period}] $order_inputs
set_input_delay {*}$core_clock -min 0 $order_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $clk_period}] $order_outputs
set_output_delay {*}$core_clock -min 0 $order_outputs

# EXECUTION REPORTS
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $report_inputs
set_input_delay {*}$core_clock -min 0 $report_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $report_outputs
set_output_delay {*}$core_clock -min 0 $report_outputs

# AXI4-LITE AND STATUS
set_input_delay {*}$axi_clock -max [expr {0.5 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max [expr {0.5 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# SCAN PORTS
set_input_delay {*}$core_clock -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max [expr {0.5 * $clk_period}] $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs
