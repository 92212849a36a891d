# APB3 and interrupt, north edge, clk_apb

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay {*}[at_mean_arrival clk_apb] -max 5000 $apb_inputs
set_input_delay {*}[at_mean_arrival clk_apb] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival clk_apb] -max 5000 $apb_outputs
set_output_delay {*}[at_mean_arrival clk_apb] -min 0 $apb_outputs
