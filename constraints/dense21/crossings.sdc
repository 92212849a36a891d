# Crossings between the asynchronous functional clocks
# Each crossing is a two-flop synchronizer or data that a synchronized signal
# qualifies (FIFO Gray pointers, cdc_handshake toggles and held words). The
# bound of one clk_core period keeps the data settled before the capturing side
# can use it, and hold is meaningless between unrelated clocks.

# FIFO write pointers, clk_fe to clk_core, bounded to one clk_core period
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# FIFO write pointers: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# FIFO read pointers, clk_core to clk_fe, bounded to one clk_core period
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# FIFO read pointers: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# Configuration and kernel-weight handshakes, clk_apb to clk_core, bounded to one clk_core period
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Configuration and kernel-weight handshakes: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Status handshake and acknowledges, clk_core to clk_apb, bounded to one clk_core period
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Status handshake and acknowledges: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Reset pins are asynchronous and reach only the first stage of each reset_sync, bounded to one clk_core period
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_apb_n}]
# Reset pins: no hold check, the synchronizers take the release
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_apb_n}]
