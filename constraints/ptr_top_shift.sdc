# CLOCKS
# One shift clock drives both clock ports, so the core and AXI registers form one scan domain.
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports {clk axi_clk}]

# The chip may deliver the shift clock to the two pins up to 20 ps apart (integration notes, Clocks). Sign-off takes
# source latency only on a whole clock, where path pessimism removal would cancel it, so every path of scan_clk
# takes the skew on top of its uncertainty, not only those between the two trees.
set pin_skew 20
set_clock_uncertainty -setup [expr {ceil(0.3 * $scan_period) / 10 + $pin_skew}] [get_clocks scan_clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] [get_clocks scan_clk]

# Every scan flop takes SI and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# DATA PORTS
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk axi_clk rst_n axi_rst_n}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$shift_clock -max [expr {0.5 * $scan_period}] $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max [expr {0.5 * $scan_period}] [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# ASYNCHRONOUS RESETS
# rst_n and axi_rst_n come from outside any clock and reach only the first stage of their reset synchronizers and,
# for axi_rst_n, the AXI response gate. A zero input delay makes each port a startpoint, and the bound then holds
# the wire to those flops. It is not timed against the clock, and hold is cut because they may sample either value. The input delay
# leaves out the mean-arrival reference, which would add the tree's insertion to the wire that the bound holds.
set_input_delay -clock scan_clk 0 [get_ports {rst_n axi_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
