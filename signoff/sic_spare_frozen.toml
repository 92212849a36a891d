# Written by scripts/spare_frozen.py (make spare-frozen) from the spares' build.
# Do not edit; run the target again after a change of the spares.
# 792 spare cells and 898 fillers are added, and 775 fillers of release 1.1 are taken out where spares stand;
# the check counts no fill.

[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 adds spare cells by ECO on release 1.1's routed database: ports, pins, outline, the place of every released cell and the clock tree stay; the exceptions are the spare flops, cells with a clock pin that count as added sinks although that pin is tied low"
except = [
    # 88 spare flops, every input on their group's tie net
    'spare_cell_g00_flop0',
    'spare_cell_g00_flop1',
    'spare_cell_g01_flop0',
    'spare_cell_g01_flop1',
    'spare_cell_g02_flop0',
    'spare_cell_g02_flop1',
    'spare_cell_g03_flop0',
    'spare_cell_g03_flop1',
    'spare_cell_g04_flop0',
    'spare_cell_g04_flop1',
    'spare_cell_g05_flop0',
    'spare_cell_g05_flop1',
    'spare_cell_g06_flop0',
    'spare_cell_g06_flop1',
    'spare_cell_g07_flop0',
    'spare_cell_g07_flop1',
    'spare_cell_g08_flop0',
    'spare_cell_g08_flop1',
    'spare_cell_g09_flop0',
    'spare_cell_g09_flop1',
    'spare_cell_g10_flop0',
    'spare_cell_g10_flop1',
    'spare_cell_g11_flop0',
    'spare_cell_g11_flop1',
    'spare_cell_g12_flop0',
    'spare_cell_g12_flop1',
    'spare_cell_g13_flop0',
    'spare_cell_g13_flop1',
    'spare_cell_g14_flop0',
    'spare_cell_g14_flop1',
    'spare_cell_g15_flop0',
    'spare_cell_g15_flop1',
    'spare_cell_g16_flop0',
    'spare_cell_g16_flop1',
    'spare_cell_g17_flop0',
    'spare_cell_g17_flop1',
    'spare_cell_g18_flop0',
    'spare_cell_g18_flop1',
    'spare_cell_g19_flop0',
    'spare_cell_g19_flop1',
    'spare_cell_g20_flop0',
    'spare_cell_g20_flop1',
    'spare_cell_g21_flop0',
    'spare_cell_g21_flop1',
    'spare_cell_g22_flop0',
    'spare_cell_g22_flop1',
    'spare_cell_g23_flop0',
    'spare_cell_g23_flop1',
    'spare_cell_g24_flop0',
    'spare_cell_g24_flop1',
    'spare_cell_g25_flop0',
    'spare_cell_g25_flop1',
    'spare_cell_g26_flop0',
    'spare_cell_g26_flop1',
    'spare_cell_g27_flop0',
    'spare_cell_g27_flop1',
    'spare_cell_g28_flop0',
    'spare_cell_g28_flop1',
    'spare_cell_g29_flop0',
    'spare_cell_g29_flop1',
    'spare_cell_g30_flop0',
    'spare_cell_g30_flop1',
    'spare_cell_g31_flop0',
    'spare_cell_g31_flop1',
    'spare_cell_g32_flop0',
    'spare_cell_g32_flop1',
    'spare_cell_g33_flop0',
    'spare_cell_g33_flop1',
    'spare_cell_g34_flop0',
    'spare_cell_g34_flop1',
    'spare_cell_g35_flop0',
    'spare_cell_g35_flop1',
    'spare_cell_g36_flop0',
    'spare_cell_g36_flop1',
    'spare_cell_g37_flop0',
    'spare_cell_g37_flop1',
    'spare_cell_g38_flop0',
    'spare_cell_g38_flop1',
    'spare_cell_g39_flop0',
    'spare_cell_g39_flop1',
    'spare_cell_g40_flop0',
    'spare_cell_g40_flop1',
    'spare_cell_g41_flop0',
    'spare_cell_g41_flop1',
    'spare_cell_g42_flop0',
    'spare_cell_g42_flop1',
    'spare_cell_g43_flop0',
    'spare_cell_g43_flop1',
]
