# Sign-off of the flat canceller block, level sic

include = ["signoff/sic.limits.toml", "signoff/power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/sic_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "chains 6 and 7 pass from clk_fe and clk_apb flops to clk_core flops through a latch that is transparent while the launching clock is low, so the bit launched in shift waits half a scan_clk period for the capturing tree; the latch feeds only a scan input, which scan_en = 0 holds off in func"

# Scan is added by the layout flow: flops swapped and stitched, scan_out rewired
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, their lockup latches and the scan enable tree are added after synthesis, and the RTL ties scan_out low"

# Own checks, each seen to fail on a planted fault. Commands keep make off the
# layout databases (-o), so that no copy rebuilds a stage.
[[fault]]
name = "macro_in_keepout"
build = "tclsh tests/faults/macro_in_keepout.tcl"
command = "make -o build/flow/detail_place.odb check-floorplan"
says = "in the keep-out"
needs = ["build/flow/detail_place.def"]

[[fault]]
name = "offset_off_plan"
patch = "tests/faults/offset_off_plan.patch"
command = "make -o build/flow/final.odb clock-report"
says = "FAIL plan u_ring/u_ring_bank1/u_macro/clk"
needs = ["build/flow/final.odb"]

[[fault]]
name = "slvt_past_limit"
build = "make fault-slvt-cells"
command = "make -o build/flow/final.odb cell-mix"
says = "FAIL SLVT cells"
needs = ["build/flow/final.odb"]

[[fault]]
name = "scan_flop_bypassed"
build = "tclsh tests/faults/bypass_scan_flop.tcl"
command = "make -o build/flow/detail_place.odb scan-sim"
says = "SCAN FAIL (chain table)"
needs = ["build/flow/detail_place.v"]

# The reset simulation runs once clean and once with the fault, about four
# minutes in all, so this fault is planted only at a release
[[fault]]
name = "ul_tlast_no_reset"
patch = "tests/faults/ul_tlast_no_reset.patch"
command = "make -o build/flow/synth/sic_top.v reset-sim"
says = "unknown: ul_tlast"
needs = ["build/flow/synth/sic_top.v"]
release = true

# The bench's pass-through deadline: ul held back for 200 clk_core cycles once
# a symbol with such a deadline starts to leave, past the deadline's margin of
# 110 cycles
[[fault]]
name = "late_pass_through"
patch = "tests/faults/late_pass_through.patch"
fails = "bench:run/test=reset_transfer"
