set_units -time ps -capacitance fF
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
