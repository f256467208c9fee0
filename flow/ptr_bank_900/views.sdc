# CORE CLOCK
# The views carry no port drivers, loads or derates, which the top applies to the bank as a cell.
create_clock -name clk -period 1111.1 [get_ports clk]
