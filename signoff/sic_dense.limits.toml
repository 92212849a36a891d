# Limits of the dense derivative of the self-interference canceller (level sic,
# flat). They are those of signoff/sic.limits.toml with the derivative's outline;
# its paths and lists belong in signoff/sic_dense.toml, which includes this file.

kind = "block"
kit = "asap7"

# Planned size is about 51,000 cells; this ceiling is twice that estimate.
cells = 102000

[limits]
# Static IR drop on each rail, as a share of the supply.
ir_drop_pct = 3

[routing]
# Signals use M1 to M7.
top_layer = "M7"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input:
# one clk_core period.
max_delay_ns = 0.8889

# Clocks. Functional mode runs the three system clocks; scan shift runs
# scan_clk alone. Uncertainty is [hold, setup].

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 2.03451
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports. Every port is driven and loaded alike. Budgets count from the mean
# clock arrival of the port's clock, by interface in functional mode, and at
# half of scan_clk's period for every port in scan shift.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Transmit DFE, west edge, clk_core.
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Uplink L1, east edge, clk_core.
[[timing.port]]
name = "ul_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Receive and observation streams, south edge, clk_fe.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

# APB3 and interrupt, north edge, clk_apb.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]

# Test ports, north edge, in functional mode: half of their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: every port against scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Macro power for IR analysis.
[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x128 = 2.5, fakeram_256x64 = 1.2, fakeregfile_128x64 = 1.2, fakeregfile_64x64 = 1.2 }

# Throughput and latency, printed by the bench's workload run.
# symbol_cycles: steady-state clk_core cycles between consecutive symbols'
# last cleaned beats, with input offered as fast as the block accepts it;
# at most one shortest symbol (10,034 cycles).
# latency_cycles: worst clk_core cycles from a symbol's first accepted
# receive bin to its last cleaned beat, with symbols at the shortest
# symbol's cadence; at most three shortest symbols plus 64.
[[goal]]
figure = "bench_symbol_cycles"
max = 10034

[[goal]]
figure = "bench_latency_cycles"
max = 30166

# Outline: the SoC's slot for the derivative, a 1.5:1 die of 224.748 x 149.85 um
# (4,162 sites by 555 rows), 24% less than the 44,232 um2 of releases 1.0 to 1.4.
[[goal]]
figure = "die_area_um2"
min = 33678
max = 33679
