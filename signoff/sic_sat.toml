# Sign-off of release 1.4 of the flat canceller block, level sic: CLIP_BINS
# stops at 0xFFFF and INFO.REV reads 2, wired in metal from release 1.3's
# spare cells (make sat-final). Same limits, modes, corners, macros and
# crossings as signoff/sic_spare.toml; the design is release 1.4's patched
# copy, and equivalence compares with its synthesis.

include = ["signoff/sic.limits.toml", "signoff/power.toml"]
design = "build/sat/src/design.json"

[files]
# synthesis of the patched copy (make sat-synth), which no layout reads
synth = "build/sat/synth/sic_top.v"
def = "build/sat/final.def"
gds = "build/sat/final.gds"

[frozen]
start = "build/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.4 is a metal-only change on release 1.3's routed database: spare cells are wired in by metal and vias alone, so every cell, fill included, keeps its master, place and orientation, the clock tree stays as built, and the ports, pins, outline and the layers below the first routing layer stay"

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

# The fix's own bounds (runs/r12_saturate.rst): no cell added, removed,
# resized or moved, and twice the 48 nets that the edit list touches, for the
# neighbours that the router lays again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96

# Planted faults. The bench must catch each change of the patched copy; the
# project's own checks of the fix must fail on a damaged build. Commands keep
# make off the layout databases (-o), so that no copy rebuilds a stage.
# The patched copy sits in the build folder, so each bench fault is a patch
# applied inside it (patch -d), with paths from the copy's root
[[fault]]
name = "sat_wrapping"
build = "sh -c 'patch -p1 -s -d build/sat/src < tests/faults/sat_wrapping.patch'"
fails = "bench"

[[fault]]
name = "sat_stops_short"
build = "sh -c 'patch -p1 -s -d build/sat/src < tests/faults/sat_stops_short.patch'"
fails = "bench"

[[fault]]
name = "sat_rev_one"
build = "sh -c 'patch -p1 -s -d build/sat/src < tests/faults/sat_rev_one.patch'"
fails = "bench"

[[fault]]
name = "sat_room_without_pending"
build = "sh -c 'patch -p1 -s -d build/sat/src < tests/faults/sat_room_without_pending.patch'"
fails = "bench"

[[fault]]
name = "sat_spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/sat/final.def --edits eco/clip_sat.tsv"
command = "make -o build/sat/final.odb -o build/spare/final.odb sat-report"
says = "FAIL coverage"
needs = ["build/sat/final.def", "build/spare/final.def", "build/spare/near_critical.txt"]

[[fault]]
name = "sat_edit_list_wrong_net"
build = "cp tests/cases/metal_eco/sat_wrong_net.tsv eco/clip_sat.tsv"
command = "make -o build/sat/final.odb -o build/spare/final.odb sat-report"
says = "FAIL connections"
needs = ["build/sat/final.def", "build/spare/final.def", "build/spare/near_critical.txt"]

[[fault]]
name = "sat_gds_cell_moved"
build = "make -o build/sat/final.gds fault-gds-cell-moved"
command = "make -o build/sat/final.gds -o build/spare/final.gds sat-layers"
says = "FAIL"
needs = ["build/sat/final.gds", "build/sat/final.def", "build/spare/final.gds"]
