# Scan

# Clock of each chain's first flops, from scan_in. The clk_fe and clk_apb flops
# are too few for a chain of their own, so chains 6 and 7 go on through a
# lockup latch into clk_core flops, and every chain ends on clk_core.
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_fe clk_apb}
set scan_main_clock clk_core
set scan_lockup_latch DLLx1_ASAP7_75t_R
# Longest chain less the shortest, in flops
set scan_balance_tolerance 4

set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_tile 27.0
# Rows of the snake that orders each chain
set scan_row_height 5.4
