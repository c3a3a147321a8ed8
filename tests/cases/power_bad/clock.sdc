set_units -time ps -capacitance fF
create_clock -name clk -period 889 [get_ports clk]
