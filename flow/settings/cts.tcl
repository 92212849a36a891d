# Clock tree

# Modes and corners of the stages from the tree on: the mode's constraints,
# and the kit's Liberty corner under its role
set timing_modes [list func $sdc_func shift $sdc_shift]
set timing_corners {slow SS fast FF}

# Trunks on M5 to M7 with double spacing, estimated on M5 while the tree is built
set clock_wire_layer M5
set clock_tree_layers M5-M7
set clock_ndr full
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
# Skew of the tree itself, routing reserve included, in ps
set clock_max_skew 40
# Root muxes, where scan_clk joins each functional clock; the macros are
# tapped below them, so that they shift with the rest
set clock_root_muxes {clk_core u_core_clk_mux clk_fe u_fe_clk_mux clk_apb u_apb_clk_mux}

# Macro clock pins, hung on the tree after it is built: {pin clock early offset in ps at SS}.
# At 60 ps early (about 40 ps at FF) the placed paths into a macro meet its
# 50 ps hold at FF without hold buffers and keep over 140 ps of setup at SS.
# The kernel and tap memories on the east edge and the observation FIFO lie
# far from the root, where the tree reaches them only later, so they take
# less. The FIFOs' write clocks are not scheduled: they are hung as near the
# mean of clk_fe as the tree allows and count as clk_fe sinks against the
# skew limit. The tree's leaves by the observation FIFO arrive at the mean,
# so the pin's own buffer leaves it about 30 ps late.
set macro_clock_offsets {
    u_ring/u_ring_bank0/u_macro/clk     clk_core 60
    u_ring/u_ring_bank1/u_macro/clk     clk_core 50
    u_ring/u_ring_bank2/u_macro/clk     clk_core 60
    u_obsref/u_obsref_buf0/u_macro/clk  clk_core 60
    u_obsref/u_obsref_buf1/u_macro/clk  clk_core 60
    u_rx_fifo/u_mem/u_macro/rclk        clk_core 60
    u_tap_mem/u_macro/wclk              clk_core 45
    u_tap_mem/u_macro/rclk              clk_core 45
    u_kernel_mem/u_macro/clk            clk_core 25
    u_obs_fifo/u_mem/u_macro/rclk       clk_core 25
    u_rx_fifo/u_mem/u_macro/wclk        clk_fe   0
    u_obs_fifo/u_mem/u_macro/wclk       clk_fe   0
}
# Each pin gets its own buffer beside it; a tap further away than the single
# reach gets a buffer at the tap and repeaters at most a step apart
set macro_clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_tap_buffer BUFx12f_ASAP7_75t_SL
set macro_far_buffer BUFx16f_ASAP7_75t_SL
set macro_single_reach 40.0
set macro_repeater_step 90.0
# Longer chains are timed slower on placement estimates than once routed
# and extracted, so they come out early, which the routed trim mends with
# delay. Within two stages the kernel memory in the north-east corner found
# no trunk net earlier than the mean; three reach one.
set macro_max_stages 3
set macro_tap_trials 3
# A try that lands this near the plan (ps) ends the search for its pin
set macro_tap_tolerance 3.0
set macro_rounds 3

# Repair behind the tree, in ps; the setup margin is spent again by the wires
# that routing adds, and the hold margin covers extraction against estimates
set setup_margin 10
set hold_margin 8
