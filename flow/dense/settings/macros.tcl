# Macro plan

# South row, west to east, flush with the south core edge: the obs/ref
# buffers either side of the observation FIFO's channel, then ring bank 0.
# The channel takes what the hub column leaves west of the keep-out.
set obsref_buffers {u_obsref/u_obsref_buf0/u_macro u_obsref/u_obsref_buf1/u_macro}
set obs_fifo u_obs_fifo/u_mem/u_macro
set obs_fifo_channel_min 18.0
# The observation FIFO stands this far above the south core edge, so that
# the observation pins open onto the channel below it
set obs_fifo_raise 6.48
set ring_banks {u_ring/u_ring_bank0/u_macro u_ring/u_ring_bank1/u_macro u_ring/u_ring_bank2/u_macro}
set rx_fifo u_rx_fifo/u_mem/u_macro
set buffer_bank_gap 1.08

# Ring bank 2 stands flush north above the hub, its east side on the
# keep-out's west edge. Channels either side of it in the hub column: west
# between bank 0's pins and bank 2's, east in front of bank 1's pins.
set hub_west_channel 9.72
set hub_east_channel 5.4

# Kernel and tap memories flush east, kernel in the north-east corner, pins facing the shaper
set east_column {
    u_kernel_mem/u_macro R0 0
    u_tap_mem/u_macro    R0 4.32
}
set macro_halo 2.16

# Orientation and the core edges that each macro is flush with, for the
# floorplan check. Every macro's pins face its logic; the ring banks' read
# data lie at the south end of their pin edge, nearest the hub.
set macro_plan {
    u_obsref/u_obsref_buf0/u_macro {MY {south west}}
    u_obsref/u_obsref_buf1/u_macro {R0 south}
    u_ring/u_ring_bank0/u_macro    {MY south}
    u_ring/u_ring_bank1/u_macro    {R0 south}
    u_ring/u_ring_bank2/u_macro    {R0 north}
    u_obs_fifo/u_mem/u_macro       {R0 {}}
    u_rx_fifo/u_mem/u_macro        {R0 south}
    u_kernel_mem/u_macro           {R0 {east north}}
    u_tap_mem/u_macro              {R0 east}
}

# The window register sits in the hub between the banks' read-data pins: a
# region of the hub column this high under bank 2, a halo off each macro
set window_register {^u_ring\.lkg_word\\?\[\d+\\?\]}
set window_register_height 34.56
# Every bank's read-data pins lie within this distance of the window
# register, because the two-cycle ring read loop leaves the select and the
# wires what the macro's derated clock-to-output does not take (um)
set ring_read_reach 45.0
