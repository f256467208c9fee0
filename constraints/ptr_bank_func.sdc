source /opt/signoff/sdc.tcl

# CORE CLOCK
set clk_period 1149.4
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 34.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Held low in functional mode, so the SI inputs and the clock gates' test enables carry no functional path.
set_case_analysis 0 [get_ports scan_en]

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

# SPINE INPUTS
set input_share 0.60
set_input_delay {*}[at_mean_arrival clk] -max [expr {$input_share * $clk_period}] $spine_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $spine_inputs

# OUTPUTS TO THE JOIN UNIT
set output_share 0.60
set_output_delay {*}[at_mean_arrival clk] -max [expr {$output_share * $clk_period}] [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
