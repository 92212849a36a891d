# Sign-off of release 2.3 of the flat canceller block, level sic: release
# 2.2 with every symbol ended at its count (eco/symbol_count.patch,
# INFO.REV = 6), laid out anew in release 2.0's floorplan (make dense23-gds).
# Same limits, modes, corners, macros and constraints as release 2.2; the
# design is release 2.3's patched copy, and equivalence compares with its
# synthesis.

include = ["signoff/sic_dense.limits.toml", "signoff/power_dense.toml"]
design = "build/dense23/src/design.json"

[files]
# synthesis of release 2.3's copy (make dense23-synth)
synth = "build/dense23/synth/sic_top.v"
def = "build/dense23/spare/final.def"
gds = "build/dense23/spare/final.gds"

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

# Release 2.3's patch and the two before it: INFO.REV left at 5, symbols
# ended only at tlast, the rest of an over-long symbol keeping its place, a
# partner symbol that may be a rest taking a context, partner floors raised
# across a receive gap, a receive rest keeping the gap that it opened or
# clearing one pending before it, and release 2.2's pairing faults (partners
# placed as after a reset whatever their stream sent, partner floors not
# raised with the receive position, joins only at the exact position, joins
# across a receive idle, partner data whose receive symbol has started kept
# waiting, partners dropped while EN is 0) must each fail the bench, and the
# reset synchronizers asserting at once must fail the reset edge
# simulation. Release 2.2's fault of a waiting start placed again is left
# out: the receive gap keeps a raised floor below every waiting start's
# place, so that fault changes nothing that a run can see. The copy is made
# first, since a fresh checkout has none.
[[fault]]
name = "dense23_rev_five"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/dense23_rev_five.patch'"
fails = "bench"

[[fault]]
name = "framing_tlast_only"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/framing_tlast_only.patch'"
fails = "bench"

[[fault]]
name = "framing_rest_keeps_place"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/framing_rest_keeps_place.patch'"
fails = "bench"

[[fault]]
name = "framing_rest_takes_context"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/framing_rest_takes_context.patch'"
fails = "bench"

[[fault]]
name = "framing_gap_unheld"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/framing_gap_unheld.patch'"
fails = "bench"

[[fault]]
name = "framing_gap_kept_after_rest"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/framing_gap_kept_after_rest.patch'"
fails = "bench"

[[fault]]
name = "framing_gap_cleared_by_rest"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/framing_gap_cleared_by_rest.patch'"
fails = "bench"

[[fault]]
name = "pairing_window_only"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/pairing_window_only_dense23.patch'"
fails = "bench"

[[fault]]
name = "pairing_floor_unheld"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/pairing_floor_unheld_dense23.patch'"
fails = "bench"

[[fault]]
name = "pairing_join_exact"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/pairing_join_exact.patch'"
fails = "bench"

[[fault]]
name = "pairing_idle_join_low"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/pairing_idle_join_low_dense23.patch'"
fails = "bench"

[[fault]]
name = "pairing_passed_waits"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/pairing_passed_waits_dense23.patch'"
fails = "bench"

[[fault]]
name = "dense23_disabled_drop"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/dense23_disabled_drop.patch'"
fails = "bench"

[[fault]]
name = "dense23_reset_assert_at_once"
build = "sh -c 'make dense23-src && patch -p1 -s -d build/dense23/src < tests/faults/reset_assert_at_once.patch'"
command = "make dense23-reset-edge-sim"
says = "RESET EDGE FAIL"

# Own checks of the floorplan and spares on release 2.3's layout, each seen
# to fail on a planted fault. Commands keep make off the layout databases
# (-o), so that no copy rebuilds a stage.
[[fault]]
name = "dense23_keepout_shrunk"
build = "tclsh tests/faults/dense_floorplan.tcl keepout_shrunk build/dense23/spare/final.def"
command = "make -o build/dense23/spare/final.odb dense23-check-floorplan"
says = "FAIL keepout_box"
needs = ["build/dense23/spare/final.def"]

[[fault]]
name = "dense23_pins_swapped"
build = "tclsh tests/faults/dense_floorplan.tcl pins_swapped build/dense23/spare/final.def"
command = "make -o build/dense23/spare/final.odb dense23-check-floorplan"
says = "FAIL pin_order"
needs = ["build/dense23/spare/final.def"]

[[fault]]
name = "dense23_bank2_flipped"
build = "tclsh tests/faults/dense_floorplan.tcl bank2_flipped build/dense23/spare/final.def"
command = "make -o build/dense23/spare/final.odb dense23-check-floorplan"
says = "FAIL macro          u_ring/u_ring_bank2/u_macro"
needs = ["build/dense23/spare/final.def"]

[[fault]]
name = "dense23_window_far"
build = "tclsh tests/faults/dense_floorplan.tcl window_far build/dense23/detail_place.def"
command = "make dense23-ring-reach"
says = "FAIL ring_reach u_ring/u_ring_bank0/u_macro"
needs = ["build/dense23/detail_place.def"]

[[fault]]
name = "dense23_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/dense23/spare/final.def"
command = "make dense23-spare-report"
says = "FAIL coverage"
needs = ["build/dense23/spare/final.def", "build/dense23/spare/near_critical.txt"]
