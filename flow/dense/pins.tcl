# Pins by edge: release 1.x's pins in their order and spacing, each group
# moved along its edge to the anchor that the derivative's macros call for

source flow/stage.tcl
load_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]
set tech [ord::get_db_tech]

# Release 1.x's pins: {name edge layer along width height}
set table {}
set source [open $pin_table]
foreach line [split [read $source] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "pins: unread line in $pin_table: $line" }
    lappend table $fields
}
close $source

# Stretches of each edge closed by a flush macro, along the edge
set closed {west {} east {} south {} north {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[to_um [$box xMin]] - $pin_edge_clearance}]
    set x2 [expr {[to_um [$box xMax]] + $pin_edge_clearance}]
    set y1 [expr {[to_um [$box yMin]] - $pin_edge_clearance}]
    set y2 [expr {[to_um [$box yMax]] + $pin_edge_clearance}]
    set near [expr {$pin_edge_clearance + [to_um [$core xMin]]}]
    if {[to_um [$box xMin]] <= $near} { dict lappend closed west [list $y1 $y2] }
    if {$die_width - [to_um [$box xMax]] <= $near} { dict lappend closed east [list $y1 $y2] }
    if {[to_um [$box yMin]] <= $near} { dict lappend closed south [list $x1 $x2] }
    if {$die_height - [to_um [$box yMax]] <= $near} { dict lappend closed north [list $x1 $x2] }
}

proc is_open {edge begin end} {
    foreach stretch [dict get $::closed $edge] {
        lassign $stretch low high
        if {$begin < $high && $end > $low} { return 0 }
    }
    return 1
}

# Nearest open stretch to the anchor, searched outwards a track at a time
proc open_shift {edge centre low high length pitch} {
    set first [expr {round(($centre - ($low + $high) / 2.0) / $pitch)}]
    for {set step 0} {$step * $pitch < $length} {incr step} {
        foreach sign {1 -1} {
            set shift [expr {($first + $sign * $step) * $pitch}]
            set begin [expr {$low + $shift}]
            set end [expr {$high + $shift}]
            if {$begin < $::pin_edge_clearance || $end > $length - $::pin_edge_clearance} continue
            if {[is_open $edge $begin $end]} { return $shift }
        }
    }
    error "pins: no open stretch on the $edge edge for [format %.1f [expr {$high - $low}]] um of pins"
}

set placed {}
foreach {group edge anchor span patterns} $pin_groups {
    set length [expr {$edge in {west east} ? $die_height : $die_width}]
    set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set pitch [to_um [[$tech findLayer $layer] getPitch]]

    set members {}
    foreach entry $table {
        lassign $entry name pin_edge pin_layer along width height
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                if {$pin_edge ne $edge || $pin_layer ne $layer} { error "pins: $name is on $pin_edge $pin_layer in $pin_table, group $group is $edge $layer" }
                if {[dict exists $placed $name]} { error "pins: $name matches two groups" }
                lappend members $entry
                dict set placed $name $group
                break
            }
        }
    }
    if {![llength $members]} { error "pins: group $group matches no pin of $pin_table" }
    set alongs [lmap entry $members { lindex $entry 3 }]
    set low [tcl::mathfunc::min {*}$alongs]
    set high [tcl::mathfunc::max {*}$alongs]

    if {[string is double -strict $anchor]} {
        set centre [expr {$anchor * $length}]
    } else {
        set box [[find_macro $anchor] getBBox]
        set centre [expr {$edge in {west east} ? [to_um [$box yCenter]] : [to_um [$box xCenter]]}]
    }
    set shift [open_shift $edge $centre $low $high $length $pitch]

    foreach entry $members {
        lassign $entry name pin_edge pin_layer along width height
        set along [expr {$along + $shift}]
        switch $edge {
            west  { set location [list [expr {$width / 2.0}] $along] }
            east  { set location [list [expr {$die_width - $width / 2.0}] $along] }
            south { set location [list $along [expr {$height / 2.0}]] }
            north { set location [list $along [expr {$die_height - $height / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
    }
    puts [format "pins: %-13s %-5s %7.2f to %7.2f um, %d ports, %+.3f um from release 1.x" \
        $group $edge [expr {$low + $shift}] [expr {$high + $shift}] [llength $members] $shift]
}

# Every port has a pin of the table, and every pin of the table a port
set ports [lmap term [$block getBTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]} }]
foreach name $ports {
    if {![dict exists $placed $name]} { error "pins: port $name is in no group of $pin_table" }
}
if {[llength $ports] != [dict size $placed]} {
    error "pins: [dict size $placed] pins of $pin_table for [llength $ports] ports"
}
puts "pins: [dict size $placed] pins placed in release 1.x's order"

save_stage pins
