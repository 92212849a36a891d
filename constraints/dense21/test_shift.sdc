# Every port against scan_clk in scan shift

set shift_inputs [all_inputs -no_clocks]

set_input_delay {*}[at_mean_arrival scan_clk] -max 5000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 5000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
