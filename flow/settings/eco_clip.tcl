# Release 1.1 ECO: the clipped-bin counter on release 1.0's routed database

# Released registers whose next state the change may alter; every other
# released register must keep its own (scripts/eco_delta.py checks both)
set eco_changed_registers {u_regs.prdata_q* u_regs.pslverr_q*}

# New scan flops join chains so that the longest less the shortest stays
# within scan_balance_tolerance. A run of clk_apb flops inside a clk_core
# chain gets a lockup latch on each side, each clocked by the flop before it.
set eco_lockup_latch DLLx1_ASAP7_75t_R
# A new scan flop takes its scan enable from the nearest released flop's net,
# and no such net takes more than this many new loads
set eco_enable_loads 2

# New sinks on one clock leaf at most, and the distance from a leaf's
# nearest sink (um) beyond which a new register is moved beside that sink:
# the counter, placed between the output stage and the status handshake,
# sat up to 66 um from every output-stage leaf, and its clock pins' slew
# reached 71 ps against 60 at TT
set eco_leaf_loads 8
set eco_leaf_reach 5.0

# Setup and hold margins of the repair on the routed database, in ps, as for
# release 1.0's own last stage
set eco_clip_setup_margin 10
set eco_clip_hold_margin 8
set eco_clip_rounds 3
