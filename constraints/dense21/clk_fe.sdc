# clk_fe, converter-side DFE, 491.52 MHz

create_clock -name clk_fe -period 2034.505 [get_ports clk_fe]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -hold 8 [get_clocks clk_fe]
