# Pins by edge

# Each group keeps release 1.x's pins, their order and spacing along the
# edge, and is centred on an anchor (a macro or a share of the edge), moved
# off stretches where a macro sits flush: {name edge anchor span patterns}.
# The span is release 1.x's, and the pins come from pin_table.
set pin_groups {
    transmit_dfe west 0.78 40 {tx_ref_* tx_lkg_*}
    uplink       east 0.30 30 {ul_*}
    receive      south u_rx_fifo/u_mem/u_macro 6 {rx_*}
    observation  south u_obs_fifo/u_mem/u_macro 6 {obs_*}
    apb          north 0.78 40 {apb_* irq}
    clock_test   north 0.36 20 {clk_* scan_clk rst_* scan_mode scan_en scan_in* scan_out*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_clearance 2.0
set pin_table flow/dense/pins_release1.tsv
