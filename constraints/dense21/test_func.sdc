# Scan ports in functional mode, north edge
# Each scan port is timed against the clock of the flop at its end of the
# chain. Chains 6 and 7 start on clk_fe and clk_apb flops and, like every
# other chain, end on clk_core flops.

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay {*}[at_mean_arrival clk_core] -max 444.445 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 444.445 $scan_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $scan_outputs

set_input_delay {*}[at_mean_arrival clk_fe] -max 1017.253 [get_ports {scan_in[6]}]
set_input_delay {*}[at_mean_arrival clk_fe] -min 0 [get_ports {scan_in[6]}]

set_input_delay {*}[at_mean_arrival clk_apb] -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_apb] -min 0 [get_ports {scan_in[7]}]
