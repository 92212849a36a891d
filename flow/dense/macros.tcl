# Macro placement of the derivative, by instance query from the die and the keep-out

source flow/stage.tcl
load_stage keepout

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_y1 [to_um [$core yMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]
set keepout_x1 [to_um [[[lindex [$block getBlockages] 0] getBBox] xMin]]

proc macro_size {path} {
    set master [[find_macro $path] getMaster]
    list [to_um [$master getWidth]] [to_um [$master getHeight]]
}

proc place {path x y} {
    set inst [find_macro $path]
    set orientation [lindex [dict get $::macro_plan $path] 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set box [$inst getBBox]
    puts [format "macros: %-32s %-3s %8.3f %8.3f %8.3f %8.3f" $path $orientation \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    dict set ::placed $path [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# The macros' M4 pins lie as far above a multiple of the M4 pitch as the M4
# tracks do, so a macro's y on that pitch puts every pin on a track
set track_step [to_um [[[ord::get_db_tech] findLayer M4] getPitch]]
proc on_track {y direction} {
    set steps [expr {$y / $::track_step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$steps * $::track_step}
}
set site_step [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
proc on_site {x {rounding round}} {
    set steps [tcl::mathfunc::$rounding [expr {($x - $::core_x1) / $::site_step + 1e-6}]]
    expr {$::core_x1 + $steps * $::site_step}
}
set core_y1 [on_track $core_y1 up]

set placed {}
lassign $obsref_buffers buffer0 buffer1
lassign $ring_banks bank0 bank1 bank2
lassign [macro_size $buffer0] buffer_width
lassign [macro_size $bank0] bank_width bank_height

# Ring bank 2 flush north against the keep-out's west edge, so its west
# channel and bank 0 fix the hub column's west side
set bank2_x [on_site [expr {$keepout_x1 - $bank_width}] floor]
place $bank2 $bank2_x [on_track [expr {$core_y2 - $bank_height}] down]
set bank0_x [on_site [expr {$bank2_x - $hub_west_channel - $bank_width}]]

# West of bank 0: buffer 1 back to back with it, the FIFO channel, buffer 0
# flush west. The channel is what is left.
set buffer1_x [on_site [expr {$bank0_x - $buffer_bank_gap - $buffer_width}]]
set channel [expr {$buffer1_x - $core_x1 - $buffer_width}]
if {$channel < $obs_fifo_channel_min} {
    error [format "macros: the observation FIFO's channel is %.2f um, less than %.2f" $channel $obs_fifo_channel_min]
}
place $buffer0 $core_x1 $core_y1
place $buffer1 $buffer1_x $core_y1
place $bank0 $bank0_x $core_y1

# Bank 1 east of the hub column, clear of bank 2's east side by its channel
set bank1_x [on_site [expr {$bank2_x + $bank_width + $hub_east_channel}]]
place $bank1 $bank1_x $core_y1
puts [format "macros: hub column %.2f um (bank 0 to bank 1), observation FIFO channel %.2f um" \
    [expr {$bank1_x - $bank0_x - $bank_width}] $channel]

# FIFOs centred between their neighbours: the observation FIFO between the
# buffers, raised for the observation pins, the receive FIFO in
# the hub
foreach {path west east raise} [list $obs_fifo $buffer0 $buffer1 $obs_fifo_raise $rx_fifo $bank0 $bank1 0] {
    lassign [macro_size $path] width
    set channel_west [lindex [dict get $placed $west] 2]
    set channel_east [lindex [dict get $placed $east] 0]
    place $path [on_site [expr {($channel_west + $channel_east - $width) / 2.0}]] [on_track [expr {$core_y1 + $raise}] up]
}

# East column, north to south, flush east
set y $core_y2
foreach {path orientation gap} $east_column {
    lassign [macro_size $path] width height
    set y [on_track [expr {$y - $gap - $height}] down]
    place $path [expr {$core_x2 - $width}] $y
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

check_macros

save_stage macros
