# CORE CLOCK
# Views carry no port drivers, loads or derates, which the level above applies to the block as a cell. A driving
# cell on the clock port would add its delay to every arc.
create_clock -name clk -period $::env(HANDOFF_PERIOD) [get_ports clk]
