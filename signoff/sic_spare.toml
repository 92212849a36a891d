# Sign-off of release 1.3 of the flat canceller block, level sic: spare cell
# groups added by ECO on release 1.1's routed database (make spare-final).
# Same limits, modes, corners, macros and crossings as signoff/sic_clip.toml;
# the design is release 1.1's patched copy, and equivalence compares the
# final netlist with release 1.1's.

include = ["signoff/sic.limits.toml", "signoff/power.toml", "signoff/sic_spare_frozen.toml"]
design = "build/eco/src/design.json"

[files]
# release 1.1's final netlist, fill aside, written by its last ECO stage
synth = "build/eco/final_cells.v"
def = "build/spare/final.def"
gds = "build/spare/final.gds"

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
stage = "synthesis"
reason = "scan flops, chains, their lockup latches and the scan enable tree are added by the layout flow, and the RTL ties scan_out low; release 1.1's final netlist, which equivalence compares with, holds them already, so the chains are compared too"



# The spares' own bounds (runs/r11_spares.rst): the 44 groups of 18 cells
# that the insertion placed, no released cell removed, moved or resized
[[goal]]
figure = "cells_added"
max = 792

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The tie nets and the neighbours that the router lays again: twice the 44
# tie nets
[[goal]]
figure = "nets_rerouted"
max = 88

# Own checks of the spares, each seen to fail on a planted fault. Commands
# keep make off the layout databases (-o), so that no copy rebuilds a stage.
[[fault]]
name = "spare_flop_untied"
build = "tclsh tests/faults/spare_flop_untied.tcl build/spare/final.def"
command = "make -o build/spare/final.odb spare-check-floorplan"
says = "FAIL spare_flops"
needs = ["build/spare/final.def"]

[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/spare/final.def"
command = "make -o build/spare/final.odb spare-report"
says = "FAIL coverage"
needs = ["build/spare/final.def", "build/spare/near_critical.txt"]
