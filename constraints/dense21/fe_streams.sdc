# Receive and observation streams, south edge, clk_fe

set fe_stream_inputs [get_ports {
    rx_tvalid rx_tdata[*] rx_tlast rx_tuser[*]
    obs_tvalid obs_tdata[*] obs_tlast obs_tuser[*]
}]
set fe_stream_outputs [get_ports {rx_tready obs_tready}]

set_input_delay {*}[at_mean_arrival clk_fe] -max 810 $fe_stream_inputs
set_input_delay {*}[at_mean_arrival clk_fe] -min 0 $fe_stream_inputs
set_output_delay {*}[at_mean_arrival clk_fe] -max 810 $fe_stream_outputs
set_output_delay {*}[at_mean_arrival clk_fe] -min 0 $fe_stream_outputs
