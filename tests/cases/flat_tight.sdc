# clk tightened from 893 ps to 500 ps
create_clock -name clk -period 500 [get_ports clk]
