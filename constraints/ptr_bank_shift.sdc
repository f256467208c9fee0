source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# SCAN ENABLE
# Held high in shift mode, so every flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their delays take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set spine_inputs [all_inputs -no_clocks]

# SCAN AND SPINE INPUTS
set input_share 0.60
set_input_delay {*}[at_mean_arrival scan_clk] -max [expr {$input_share * $scan_period}] $spine_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $spine_inputs

# SCAN AND JOIN OUTPUTS
set output_share 0.60
set_output_delay {*}[at_mean_arrival scan_clk] -max [expr {$output_share * $scan_period}] [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
