# Sign-off of release 2.0 of the flat canceller block, level sic: the dense
# derivative, release 1.4's function with INFO.REV = 3, laid out anew in the
# SoC's slot of 224.748 x 149.85 um (make dense-gds). Same modes, corners,
# macros and crossings as the releases before it; the design is the
# derivative's patched copy, and equivalence compares with its synthesis.

include = ["signoff/sic_dense.limits.toml", "signoff/power_dense.toml"]
design = "build/dense/src/design.json"

[files]
# synthesis of the derivative's copy (make dense-synth)
synth = "build/dense/synth/sic_top.v"
def = "build/dense/spare/final.def"
gds = "build/dense/spare/final.gds"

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

# The derivative's own patch: REV left at 2 must fail the bench. The copy is
# made first, since a fresh checkout has none.
[[fault]]
name = "dense_rev_two"
build = "sh -c 'make dense-src && patch -p1 -s -d build/dense/src < tests/faults/dense_rev_two.patch'"
fails = "bench"

# Own checks of the derivative's floorplan and spares, each seen to fail on a
# planted fault. Commands keep make off the layout databases (-o), so that no
# copy rebuilds a stage.
[[fault]]
name = "dense_keepout_shrunk"
build = "tclsh tests/faults/dense_floorplan.tcl keepout_shrunk build/dense/spare/final.def"
command = "make -o build/dense/spare/final.odb dense-check-floorplan"
says = "FAIL keepout_box"
needs = ["build/dense/spare/final.def"]

[[fault]]
name = "dense_pins_swapped"
build = "tclsh tests/faults/dense_floorplan.tcl pins_swapped build/dense/spare/final.def"
command = "make -o build/dense/spare/final.odb dense-check-floorplan"
says = "FAIL pin_order"
needs = ["build/dense/spare/final.def"]

[[fault]]
name = "dense_bank2_flipped"
build = "tclsh tests/faults/dense_floorplan.tcl bank2_flipped build/dense/spare/final.def"
command = "make -o build/dense/spare/final.odb dense-check-floorplan"
says = "FAIL macro          u_ring/u_ring_bank2/u_macro"
needs = ["build/dense/spare/final.def"]

[[fault]]
name = "dense_window_far"
build = "tclsh tests/faults/dense_floorplan.tcl window_far build/dense/detail_place.def"
command = "make dense-ring-reach"
says = "FAIL ring_reach u_ring/u_ring_bank0/u_macro"
needs = ["build/dense/detail_place.def"]

[[fault]]
name = "dense_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/dense/spare/final.def"
command = "make dense-spare-report"
says = "FAIL coverage"
needs = ["build/dense/spare/final.def", "build/dense/spare/near_critical.txt"]
