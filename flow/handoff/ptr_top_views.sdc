# CLOCKS
# Views carry no port drivers, loads or derates, which the chip applies to the block as a cell. A driving cell on a
# clock port would add its delay to every arc.
create_clock -name clk -period $::env(HANDOFF_PERIOD) [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $::env(HANDOFF_PERIOD)}] [get_ports axi_clk]
