# clk_core, radio-unit PLL, 1.125 GHz

create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
