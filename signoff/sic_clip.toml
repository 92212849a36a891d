# Sign-off of release 1.1 of the flat canceller block, level sic: the
# clipped-bin counter added by ECO on release 1.0's routed database (make
# eco-final). Same limits, modes, corners, macros and crossings as
# signoff/sic.toml; the design is the patched copy that make eco-src writes.

include = ["signoff/sic.limits.toml", "signoff/power.toml", "signoff/sic_clip_frozen.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/sic_top.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit SRAMs, each with the project's own simulation model
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Crossings between clk_fe, clk_core and clk_apb, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray_q", "u_obs_fifo.write_gray_q", "u_rx_fifo.read_gray_q", "u_obs_fifo.read_gray_q"]
reason = "FIFO pointers in Gray code, each through sync_2ff, compared only after synchronization"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_open_q", "u_obs_fifo.read_open_q"]
reason = "the read side's out-of-reset level, through sync_2ff, holds tready low until both sides are out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_hs.request_q", "u_cfg_hs.acknowledge_q", "u_kernel_hs.request_q", "u_kernel_hs.acknowledge_q",
        "u_status_hs.request_q", "u_status_hs.acknowledge_q"]
reason = "cdc_handshake toggles, request and acknowledge, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_hs.held_q", "u_kernel_hs.held_q", "u_status_hs.held_q"]
reason = "cdc_handshake words, held stable from the request toggle until its acknowledge and taken when the synchronized request changes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into reset_sync chains of the domains that it clears"

# Lockup latches of the scan chains (release 1.0's two, and the ECO's around
# runs of new clk_apb flops inside clk_core chains)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "chains 6 and 7 pass from clk_fe and clk_apb flops to clk_core flops, and the ECO's runs of clk_apb flops in clk_core chains enter and leave them, through a latch that is transparent while the launching clock is low, so the bit launched in shift waits half a scan_clk period for the capturing tree; the latch feeds only a scan input, which scan_en = 0 holds off in func"

# Scan is added by the layout flow: flops swapped and stitched, scan_out rewired
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, their lockup latches and the scan enable tree are added after synthesis, and the RTL ties scan_out low"


# The ECO's own bounds, from the size of the delta (runs/r08_eco.rst): 354
# cells of the changed cones (70 registers, 284 logic cells), 6 lockup latches
# and at most one scan path buffer for each new register (70), and at most one
# repair buffer on the data input of each new register (70); the 84 released
# cells that the delta removes; no released cell moved; twice the 658 nets that
# the edits touch, for the neighbours that the router takes up and lays again
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 84

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1316
