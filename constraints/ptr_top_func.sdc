# CLOCKS
set clk_period 1149.4
set axi_period [expr {2 * $clk_period}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $axi_period) / 10}] [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# PIN SKEW BETWEEN CLK AND AXI_CLK
# The chip may deliver the two clocks up to 20 ps apart at their pins (integration notes, Clocks). Each crossing
# takes that skew on top of the uncertainty of its capture clock, for setup and for hold.
set pin_skew 20
set_clock_uncertainty -setup [expr {ceil(0.3 * $axi_period) / 10 + $pin_skew}] -from [get_clocks clk] \
  -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10 + $pin_skew}] -from [get_clocks axi_clk] \
  -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]

# scan_en is held low in this mode, so the scan flops load D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# ORDER LANES AND DECISIONS
set order_inputs [get_ports {ord0_valid ord0_desc[*] ord1_valid ord1_desc[*]}]
set order_outputs [get_ports {ord0_ready ord1_ready dec0_valid dec0_data[*] dec1_valid dec1_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.65 * $clk_period}] $order_inputs
set_input_delay {*}$core_clock -min 0 $order_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $clk_period}] $order_outputs
set_output_delay {*}$core_clock -min 0 $order_outputs

# EXECUTION REPORTS
set report_inputs [get_ports {exe_valid exe_data[*]}]
set report_outputs [get_ports exe_ready]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $report_inputs
set_input_delay {*}$core_clock -min 0 $report_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $report_outputs
set_output_delay {*}$core_clock -min 0 $report_outputs

# AXI4-LITE AND STATUS
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* sts_*}]
set_input_delay {*}$axi_clock -max [expr {0.5 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max [expr {0.5 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# SCAN PORTS
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max [expr {0.5 * $clk_period}] $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# ASYNCHRONOUS RESETS
# rst_n and axi_rst_n come from outside any clock and reach only the first stage of their reset synchronizers and,
# for axi_rst_n, the AXI response gate. A zero input delay makes each port a startpoint, and the bound then holds
# the wire to those flops. It is not timed against the clock, and hold is cut because they may sample either value. The input delay
# leaves out the mean-arrival reference, which would add the tree's insertion to the wire that the bound holds.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
