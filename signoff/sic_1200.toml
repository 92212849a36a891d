# Sign-off of release 1.2, the 1.2 GHz speed grade of the flat canceller
# block, level sic: release 1.1's RTL laid out anew with clk_core at
# 833.3 ps (make grade-gds). Macros and crossings are release 1.1's; the
# design is the grade's description, which make grade-src writes.

include = ["signoff/sic_1200.limits.toml", "signoff/power.toml"]
design = "build/grade_1200/design.json"

[files]
synth = "build/grade_1200/synth/sic_top.v"
def = "build/grade_1200/final.def"
gds = "build/grade_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/shift.sdc"]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "chains 6 and 7 pass from clk_fe and clk_apb flops to clk_core flops through a latch that is transparent while the launching clock is low, so the bit launched in shift waits half a scan_clk period for the capturing tree; the latch feeds only a scan input, which scan_en = 0 holds off in func"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, their lockup latches and the scan enable tree are added after synthesis, and the RTL ties scan_out low"

# The footprint of release 1.1, which the SoC's layout holds
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the SoC's layout in place of release 1.1, so its ports, every pin's layer, place and size, the pin order along each edge and the die outline are release 1.1's"

# The floorplan check's routed rule for the scan enable: one enable buffer
# of the grade's routed DEF made an inverter
[[fault]]
name = "scan_enable_inverted"
build = "tclsh tests/faults/invert_scan_enable.tcl build/grade_1200/final.def"
command = "make grade-check-floorplan"
says = "FAIL scan_enable"
needs = ["build/grade_1200/final.def", "build/grade_1200/scan_chains.tsv"]

# The bench's pass-through deadline at the grade's clock: ul held back for 200
# clk_core cycles once a symbol with such a deadline starts to leave, past the
# deadline's margin of 110 cycles. The grade's bench is the patched copy, which
# make eco-src lays anew from the faulty bench.
[[fault]]
name = "late_pass_through"
patch = "tests/faults/late_pass_through.patch"
build = "make eco-src"
fails = "bench:run/test=reset_transfer,cases=cases"
