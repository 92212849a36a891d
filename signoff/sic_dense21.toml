# Sign-off of release 2.1 of the flat canceller block, level sic: release
# 2.0 with its symbol pairing and reset synchronizers mended
# (eco/pairing_resets.patch, INFO.REV = 4), laid out anew in release 2.0's
# floorplan (make dense21-gds). Same limits, modes, corners and macros as
# release 2.0; the design is release 2.1's patched copy, and equivalence
# compares with its synthesis.

include = ["signoff/sic_dense.limits.toml", "signoff/power_dense.toml"]
design = "build/dense21/src/design.json"

[files]
# synthesis of release 2.1's copy (make dense21-synth)
synth = "build/dense21/synth/sic_top.v"
def = "build/dense21/spare/final.def"
gds = "build/dense21/spare/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dense21/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dense21/shift.sdc"]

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
reason = "asynchronous reset pins, each into the first stage of the two-flop reset_sync chains of the domains that it clears, which assert and release the reset on a clock edge of their domain"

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

# Release 2.1's patch: INFO.REV left at 3, each pairing mend undone, and the
# reset synchronizers asserting at once must each fail a check. The copy is
# made first, since a fresh checkout has none.
[[fault]]
name = "dense21_rev_three"
build = "sh -c 'make dense21-src && patch -p1 -s -d build/dense21/src < tests/faults/dense21_rev_three.patch'"
fails = "bench"

[[fault]]
name = "pairing_no_passed"
build = "sh -c 'make dense21-src && patch -p1 -s -d build/dense21/src < tests/faults/pairing_no_passed.patch'"
fails = "bench"

[[fault]]
name = "pairing_disabled_drop"
build = "sh -c 'make dense21-src && patch -p1 -s -d build/dense21/src < tests/faults/pairing_disabled_drop.patch'"
fails = "bench"

[[fault]]
name = "reset_assert_at_once"
build = "sh -c 'make dense21-src && patch -p1 -s -d build/dense21/src < tests/faults/reset_assert_at_once.patch'"
command = "make dense21-reset-edge-sim"
says = "RESET EDGE FAIL"

# Own checks of the floorplan and spares on release 2.1's layout, each seen
# to fail on a planted fault. Commands keep make off the layout databases
# (-o), so that no copy rebuilds a stage.
[[fault]]
name = "dense21_keepout_shrunk"
build = "tclsh tests/faults/dense_floorplan.tcl keepout_shrunk build/dense21/spare/final.def"
command = "make -o build/dense21/spare/final.odb dense21-check-floorplan"
says = "FAIL keepout_box"
needs = ["build/dense21/spare/final.def"]

[[fault]]
name = "dense21_pins_swapped"
build = "tclsh tests/faults/dense_floorplan.tcl pins_swapped build/dense21/spare/final.def"
command = "make -o build/dense21/spare/final.odb dense21-check-floorplan"
says = "FAIL pin_order"
needs = ["build/dense21/spare/final.def"]

[[fault]]
name = "dense21_bank2_flipped"
build = "tclsh tests/faults/dense_floorplan.tcl bank2_flipped build/dense21/spare/final.def"
command = "make -o build/dense21/spare/final.odb dense21-check-floorplan"
says = "FAIL macro          u_ring/u_ring_bank2/u_macro"
needs = ["build/dense21/spare/final.def"]

[[fault]]
name = "dense21_window_far"
build = "tclsh tests/faults/dense_floorplan.tcl window_far build/dense21/detail_place.def"
command = "make dense21-ring-reach"
says = "FAIL ring_reach u_ring/u_ring_bank0/u_macro"
needs = ["build/dense21/detail_place.def"]

[[fault]]
name = "dense21_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/dense21/spare/final.def"
command = "make dense21-spare-report"
says = "FAIL coverage"
needs = ["build/dense21/spare/final.def", "build/dense21/spare/near_critical.txt"]
