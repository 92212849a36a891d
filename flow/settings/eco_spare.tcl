# Release 1.3: spare cell groups on release 1.1's routed database

# One group, by role and cell. AND-OR and OR-AND gates are a third of the
# logic of the four units below (scripts/unit_cell_mix.py), so a group has
# one of each besides the plain gates. The flops are the chains' scan flop,
# so that a fix can stitch a used one into a chain in metal.
set spare_group {
    tielo TIELOx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    inv3  INVx3_ASAP7_75t_R
    buf2  BUFx2_ASAP7_75t_R
    buf4  BUFx4_ASAP7_75t_R
    nand2 NAND2xp5_ASAP7_75t_R
    nor2  NOR2xp33_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    nand4 NAND4xp25_ASAP7_75t_R
    nor4  NOR4xp25_ASAP7_75t_R
    and4  AND4x1_ASAP7_75t_R
    or4   OR4x1_ASAP7_75t_R
    xor2  XOR2xp5_ASAP7_75t_R
    ao21  AO21x1_ASAP7_75t_R
    oa21  OA21x2_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
}
set spare_prefix spare_cell_

# Diagonal lattice (um): rows apart, groups apart along a row, and every
# other row shifted by half a group pitch
set spare_row_pitch 25.0
set spare_group_pitch 50.0

# Targets (um, percent): reach of a group from any placed logic cell, reach
# of a unit's group from a sink of an ungated, unscheduled leaf of the unit's
# clock, and the spares' share of the block's cells and cell area
set spare_reach 25.0
set spare_clock_reach 5.0
set spare_cell_share {0.75 1.5}
set spare_area_share_max 2.0

# Units that software-visible fixes touch, with the clocks of their leaves
set spare_clock_units {
    u_regs      {clk_apb}
    u_status_hs {clk_core clk_apb}
    u_seq       {clk_core}
    u_out       {clk_core}
}
# A group's unit is the one that holds most of the registers nearest to its
# centre: this many at most, and only those within spare_reach of it. A group
# with no register within reach belongs to no unit.
set spare_unit_registers 20
