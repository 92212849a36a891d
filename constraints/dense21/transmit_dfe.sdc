# Transmit DFE, west edge, clk_core

set transmit_dfe_inputs [get_ports {
    tx_ref_tvalid tx_ref_tdata[*] tx_ref_tlast tx_ref_tuser[*]
    tx_lkg_tvalid tx_lkg_tdata[*] tx_lkg_tlast tx_lkg_tuser[*]
}]
set transmit_dfe_outputs [get_ports {tx_ref_tready tx_lkg_tready}]

set_input_delay {*}[at_mean_arrival clk_core] -max 400 $transmit_dfe_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $transmit_dfe_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 400 $transmit_dfe_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $transmit_dfe_outputs
