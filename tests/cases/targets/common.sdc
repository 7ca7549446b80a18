# Clocks of the target check's test constraints
create_clock -name clk_hi -period 709 [get_ports clk_hi]
create_clock -name clk_lo -period 943 [get_ports clk_lo]
