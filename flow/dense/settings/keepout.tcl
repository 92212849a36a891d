# Keep-out over the process and temperature monitor

# The monitor's own rectangle, in um from the die's lower-left corner (62.6 x
# 41.9 um, as in release 1.x), given to the stages as shares of the core
set keepout_rectangle {130.4 89.9 193.0 131.8}
set keepout_box [lmap value $keepout_rectangle size {width height width height} {
    expr {($value - $core_margin) / ([set die_$size] - 2 * $core_margin)}
}]
set keepout_blocked_layers {M1 M2 M3 M4}
