# Uplink L1, east edge, clk_core

set uplink_inputs [get_ports ul_tready]
set uplink_outputs [get_ports {ul_tvalid ul_tdata[*] ul_tlast ul_tuser[*]}]

set_input_delay {*}[at_mean_arrival clk_core] -max 445 $uplink_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $uplink_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 445 $uplink_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $uplink_outputs
