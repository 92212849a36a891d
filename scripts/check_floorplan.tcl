# Placed or routed design against the floorplan and scan targets (make check-floorplan, make eco-check-floorplan)
# CHECK_DEF names the layout (default: the flow's detailed placement), CHECK_CHAINS the chain table.

source flow/settings.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/detail_place.def"}]
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }

set failures 0
set results {}
proc result {item ok text} {
    set line [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    puts $line
    lappend ::results $line
    if {!$ok} { incr ::failures }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}
}
proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) <= 0.015}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

# Keep-out: the box of the plan, within a site and a row of snapping. A plan
# that gives the monitor's own rectangle (um from the die's lower-left corner)
# is held to it; otherwise the box is shares of the core.
if {[info exists keepout_rectangle]} {
    set planned [lmap value $keepout_rectangle { expr {$value * $units} }]
} else {
    lassign $keepout_box left bottom right top
    set planned [list [expr {[$core xMin] + $left * [$core dx]}] [expr {[$core yMin] + $bottom * [$core dy]}] \
                      [expr {[$core xMin] + $right * [$core dx]}] [expr {[$core yMin] + $top * [$core dy]}]]
}
set site [[lindex [$block getRows] 0] getSite]
set blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [box_of $blockage]} }]
set keepout ""
foreach box $blockages {
    set fits 1
    foreach have $box want $planned slack [list [$site getWidth] [$site getHeight] [$site getWidth] [$site getHeight]] {
        if {abs($have - $want) > $slack} { set fits 0 }
    }
    if {$fits} { set keepout $box }
}
result keepout_box [expr {$keepout ne ""}] [format "placement blockage at %s of the core, planned %.1f %.1f %.1f %.1f um" \
    $keepout_box {*}[lmap value $planned { um $value }]]
if {$keepout eq ""} { set keepout $planned }

set keepout_area [expr {[um [expr {[lindex $keepout 2] - [lindex $keepout 0]}]] * [um [expr {[lindex $keepout 3] - [lindex $keepout 1]}]]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {[info exists keepout_rectangle]} {
    # The blockage covers the whole rectangle, snapped outwards by less than a site or a row
    lassign $planned px1 py1 px2 py2
    lassign $keepout kx1 ky1 kx2 ky2
    set covers [expr {$kx1 <= $px1 && $ky1 <= $py1 && $kx2 >= $px2 && $ky2 >= $py2}]
    set planned_area [expr {[um [expr {$px2 - $px1}]] * [um [expr {$py2 - $py1}]]}]
    result keepout_size $covers [format "%.0f um2, %.1f%% of the die, covering the monitor's %.1f x %.1f um (%.0f um2)" \
        $keepout_area [expr {100 * $keepout_area / $die_area}] [um [expr {$px2 - $px1}]] [um [expr {$py2 - $py1}]] $planned_area]
} else {
    result keepout_size [expr {abs($keepout_area / $die_area - 0.06) <= 0.005}] [format "%.0f um2, %.1f%% of the die" $keepout_area [expr {100 * $keepout_area / $die_area}]]
}

set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of $inst] $keepout]} { lappend inside [$inst getName] }
}
result keepout_cells [expr {![llength $inside]}] "[llength $inside] instances inside [lrange $inside 0 4]"

set rows_inside [llength [lmap row [$block getRows] { expr {[overlaps [box_of $row] $keepout] ? $row : [continue]} }]]
result keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows inside"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing [lmap layer $keepout_blocked_layers { expr {$layer in $blocked ? [continue] : $layer} }]
result keepout_layers [expr {![llength $missing] && $keepout_blocked_layers eq {M1 M2 M3 M4}}] \
    "routing blockages on [lsort -unique $blocked], missing {$missing}"

# Nothing of the grid or of a signal below M5 inside the keep-out
set low_shapes 0
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] >= 5} continue
            if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} { incr low_shapes }
        }
    }
    # routed wires, segment by segment and via by via (a via by its lower layer)
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire_shapes begin $wire
        while {[$wire_shapes next $wire_shape]} {
            if {[$wire_shape isVia]} {
                set via [$wire_shape getTechVia]
                set layer [expr {$via eq "NULL" ? [[$wire_shape getVia] getBottomLayer] : [$via getBottomLayer]}]
            } else {
                set layer [$wire_shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < 5 &&
                [overlaps [list [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]] $keepout]} { incr low_shapes }
        }
    }
}
result keepout_wires [expr {$low_shapes == 0}] "$low_shapes wire or grid shapes below M5 inside"

# Utilization: cells and macros over the core outside the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]
set fill [expr {($cell_area + $macro_area) / $free_area}]
set fill_text [format "%.1f%% (cells %.0f um2, macros %.0f um2, free core %.0f um2), target %.0f%% within 1.5 points" \
    [expr {100 * $fill}] $cell_area $macro_area $free_area [expr {100 * $target_utilization}]]
# Where the outline sets the utilization (CHECK_UTILIZATION=placement), it is
# judged at the first placement; on a routed design it is given, not judged
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set wired 1; break }
}
if {$wired && [info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) eq "placement"} {
    set line [format "%-4s %-14s %s" NOTE utilization "$fill_text, routed: not judged, the target holds at the first placement"]
    puts $line
    lappend results $line
} else {
    result utilization [expr {abs($fill - $target_utilization) <= 0.015}] $fill_text
}

# Macros: orientation and edges of the plan, inside the core and apart. A
# plan may list them itself: {path {orientation edges}}.
if {[info exists macro_plan]} {
    set plan $macro_plan
} else {
    set plan {}
    set first 1
    foreach {path orientation gap} $macro_south_row {
        dict set plan $path [list $orientation [expr {$first ? {south west} : {south}}]]
        set first 0
    }
    dict set plan $ring_bank2 {R0 north}
    foreach {path neighbours} $fifo_channels { dict set plan $path {R0 south} }
    set first 1
    foreach {path orientation gap} $east_column {
        dict set plan $path [list $orientation [expr {$first ? {east north} : {east}}]]
        set first 0
    }
}
set flush_slack [expr {round(0.05 * $units)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {. /} [$inst getName]] $inst }
}
result macro_count [expr {[dict size $macros] == 9 && [dict size $plan] == 9}] "[dict size $macros] macros, [dict size $plan] in the plan"
dict for {path want} $plan {
    if {![dict exists $macros $path]} {
        result macro $path "missing"
        continue
    }
    set inst [dict get $macros $path]
    lassign $want orientation edges
    lassign [box_of $inst] x1 y1 x2 y2
    set faults {}
    if {[$inst getOrient] ne $orientation} { lappend faults "orientation [$inst getOrient], planned $orientation" }
    foreach edge $edges {
        set gap [dict get [list west [expr {$x1 - [$core xMin]}] east [expr {[$core xMax] - $x2}] \
                               south [expr {$y1 - [$core yMin]}] north [expr {[$core yMax] - $y2}]] $edge]
        if {$gap < 0 || $gap > $flush_slack} { lappend faults "[format %.3f [um $gap]] um off the $edge edge" }
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} { lappend faults "outside the core" }
    dict for {other other_inst} $macros {
        if {$other ne $path && [overlaps [box_of $inst] [box_of $other_inst]]} { lappend faults "overlaps $other" }
    }
    if {[overlaps [box_of $inst] $keepout]} { lappend faults "in the keep-out" }
    set pins [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    result macro [expr {![llength $faults]}] "$path [$inst getOrient] flush [join $edges /], pins $pins[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}

# Pins: every port on the edge of its group and on that edge's layer
set edge_layers [list west $pin_layer_horizontal east $pin_layer_horizontal south $pin_layer_vertical north $pin_layer_vertical]
set misplaced {}
set checked 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {group edge anchor span patterns} $pin_groups {
        foreach pattern $patterns {
            if {$want eq "" && [string match $pattern $name]} { set want $edge }
        }
    }
    incr checked
    set pins [$term getBPins]
    if {$want eq "" || ![llength $pins]} {
        lappend misplaced "$name (no group or no pin)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set distances [list west [$box xMin] east [expr {[$die xMax] - [$box xMax]}] \
                        south [$box yMin] north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$edge ne $want || $layer ne [dict get $edge_layers $want]} {
        lappend misplaced "$name on $edge $layer, planned $want [dict get $edge_layers $want]"
    }
}
result pin_sides [expr {![llength $misplaced]}] "$checked ports, [llength $misplaced] off their edge or layer [lrange $misplaced 0 3]"

# Pin order: where the plan gives a table of pins, each edge holds exactly
# the table's pins of that edge, in the table's order along it
if {[info exists pin_table]} {
    set wanted {west {} south {} east {} north {}}
    set source [open $pin_table]
    foreach line [split [read $source] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] name edge
        dict lappend wanted $edge $name
    }
    close $source
    set found {west {} south {} east {} north {}}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND} || ![llength [$term getBPins]]} continue
        set box [[lindex [$term getBPins] 0] getBBox]
        set distances [list west [$box xMin] east [expr {[$die xMax] - [$box xMax]}] \
                            south [$box yMin] north [expr {[$die yMax] - [$box yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set along [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]
        dict lappend found $edge [list $along [$term getName]]
    }
    set order_faults {}
    foreach edge {west south east north} {
        set names [lmap pair [lsort -index 0 -integer [dict get $found $edge]] { lindex $pair 1 }]
        set want [dict get $wanted $edge]
        if {$names eq $want} continue
        for {set index 0} {$index < max([llength $names], [llength $want])} {incr index} {
            if {[lindex $names $index] ne [lindex $want $index]} break
        }
        lappend order_faults "$edge from place $index: [lindex $names $index], planned [lindex $want $index]"
    }
    result pin_order [expr {![llength $order_faults]}] \
        "[join [lmap edge {west south east north} { format "%s %d" $edge [llength [dict get $found $edge]] }] {, }] pins in the order of $pin_table[expr {[llength $order_faults] ? ": [join $order_faults {, }]" : ""}]"
}

# Routing layers against the specification's top layer
set limit_text [read [open signoff/sic.limits.toml]]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $limit_text -> top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set signal_top [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set clock_top [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
set pin_top [tcl::mathfunc::max [[$tech findLayer $pin_layer_horizontal] getRoutingLevel] [[$tech findLayer $pin_layer_vertical] getRoutingLevel]]
set wire_top 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$wire_shape getVia] getTopLayer] : [$via getTopLayer]}]
        } else {
            set layer [$wire_shape getTechLayer]
        }
        set wire_top [expr {max($wire_top, [$layer getRoutingLevel])}]
    }
}
result routing_layers [expr {$signal_top <= $top_level && $clock_top <= $top_level && $pin_top <= $top_level && $wire_top <= $top_level}] \
    "signals $signal_layers, clocks $clock_layers, pins up to M$pin_top, wires up to M$wire_top, limit $top_layer"

set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            # Fill that pads a via stack is part of the via, not a strap
            if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} { lappend grid_layers [[$shape getTechLayer] getName] }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
result grid_layers [expr {$grid_layers eq {M1 M2 M5 M6 M7 M8 M9}}] "supply wires on $grid_layers"
set supply_pins [lsort -unique [lmap term [$block getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName] : [continue]}
}]]
result supply_pins [expr {$supply_pins eq {M9}}] "block supply pins on $supply_pins"

# Scan chains, traced through the netlist from each scan_in port
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}
# The net that a clock tree's buffers and inverters fan out: on a placed
# design the clock net itself, on a routed one the net above the tree
proc clock_source {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

proc clock_ports {net} {
    if {[dict exists $::clock_cache $net]} { return [dict get $::clock_cache $net] }
    set found {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getName] in $::scan_chain_clocks} { lappend found [$term getName] }
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$master isSequential]} {
            set inputs {}
        } else {
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        }
        foreach term $inputs {
            if {[$term getNet] ne "NULL"} { lappend found {*}[clock_ports [$term getNet]] }
        }
    }
    set found [lsort -unique $found]
    dict set ::clock_cache $net $found
    return $found
}
set clock_cache {}

# Scan loads behind a net, through buffers and inverters: {pin TERM inverted}
# for each SI pin or latch input, and {port TERM inverted} for the chain's scan output
proc scan_loads {net index} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach term [$net getBTerms] {
            if {[$term getName] eq "scan_out\[$index\]"} { lappend found [list port $term $inverted] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI" || ([string match {D[HL]Lx*} $master] && $pin eq "D")} {
                lappend found [list pin $term $inverted]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set output [[[$term getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output [expr {$inverted ^ [string match INV* $master]}] }
            }
        }
    }
    return $found
}

proc center_distance {a b} {
    lassign [box_of $a] ax1 ay1 ax2 ay2
    lassign [box_of $b] bx1 by1 bx2 by2
    um [expr {(abs($ax1 + $ax2 - $bx1 - $bx2) + abs($ay1 + $ay2 - $by1 - $by2)) / 2}]
}

# A chain may change clock only through a lockup latch clocked from the net of
# the flop before it, and placed within this distance of that flop (um)
set lockup_reach 10.0

# Spare flops stand off the chains while every input is on their own group's
# tie net, the net of the group's tie cell (spare_cell_GROUP_tielo)
set spare_prefix spare_cell_
set tied_spares {}
set untied_spares {}
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set group [string range [$inst getName] 0 [string last _ [$inst getName]]]
    set tied 1
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set driver [expr {[$term getNet] eq "NULL" ? "" : [driver_of [$term getNet]]}]
        if {$driver eq "" || [[$driver getInst] getName] ne "${group}tielo"} { set tied 0 }
    }
    if {$tied} { dict set tied_spares $inst 1 } else { lappend untied_spares [$inst getName] }
}
result spare_flops [expr {![llength $untied_spares]}] \
    "[dict size $tied_spares] spare flops with every input on their group's tie net, [llength $untied_spares] not [lrange $untied_spares 0 3]"

set scan_flops [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $tied_spares $inst] ? $inst : [continue]}
}]
set seen {}
set latch_count 0
set chain_count [llength $scan_chain_clocks]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set clock [lindex $scan_chain_clocks $index]
    set faults {}
    set term [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set inversions 0
    set last ""
    set latch ""
    set clocks {}
    set crossings {}
    set ended 0
    while {$net ne "NULL"} {
        set loads [scan_loads $net $index]
        if {[llength $loads] != 1} {
            lappend faults "net [$net getName] reaches [llength $loads] scan inputs"
            break
        }
        lassign [lindex $loads 0] kind load inverted
        set inversions [expr {$inversions + $inverted}]
        if {$kind eq "port"} {
            set ended 1
            break
        }
        set inst [$load getInst]
        set name [$inst getName]
        if {[dict exists $seen $inst]} {
            lappend faults "$name is on two chains"
            break
        }
        dict set seen $inst $index
        set cell_clock [clock_ports [[$inst findITerm CLK] getNet]]

        if {[[$load getMTerm] getName] eq "D"} {
            incr latch_count
            set master [[$inst getMaster] getName]
            if {$master ne $scan_lockup_latch} { lappend faults "latch $name is a $master, planned $scan_lockup_latch" }
            if {$last eq "" || $latch ne ""} {
                lappend faults "latch $name follows no flop"
            } else {
                if {[clock_source [[$inst findITerm CLK] getNet]] ne [clock_source [[$last findITerm CLK] getNet]]} {
                    lappend faults "latch $name is clocked by $cell_clock, not by the clock net of [$last getName]"
                }
                set reach [center_distance $inst $last]
                if {$reach > $lockup_reach} { lappend faults [format "latch %s is %.1f um from [$last getName]" $name $reach] }
                if {[string match *stage1_q* [$last getName]]} { lappend faults "synchronizer stage [$last getName] feeds latch $name" }
            }
            set latch $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }

        set previous [lindex $clocks end]
        if {$latch ne ""} {
            if {$cell_clock eq $previous} {
                lappend faults "latch [$latch getName] between flops of $previous"
            } elseif {[clock_ports [[$latch findITerm CLK] getNet]] ne $previous} {
                lappend faults "latch [$latch getName] is not clocked by the launching side $previous"
            } else {
                lappend crossings "$previous to $cell_clock through [$latch getName]"
            }
        } elseif {$previous ne "" && $cell_clock ne $previous} {
            lappend faults "$previous to $cell_clock at $name without a lockup latch"
        }
        lappend clocks $cell_clock
        set latch ""
        set last $inst
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} { lappend faults "does not reach scan_out\[$index\]" }
    if {$latch ne ""} { lappend faults "ends on latch [$latch getName]" }
    if {[lindex $clocks 0] ne $clock} { lappend faults "starts on [lindex $clocks 0], planned $clock" }
    if {[lindex $clocks end] ne $scan_main_clock} { lappend faults "ends on [lindex $clocks end], planned $scan_main_clock" }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} { lappend faults "ends on the synchronizer stage [$last getName]" }
    lappend lengths $length
    set route [expr {[llength $crossings] ? ", [join $crossings {, }]" : ""}]
    result chain [expr {![llength $faults] && $length > 0}] \
        "$index from $clock: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}] end to end$route[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result chain_balance [expr {$spread <= $scan_balance_tolerance}] \
    "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, spread $spread (limit $scan_balance_tolerance)"
set on_chains [expr {[dict size $seen] - $latch_count}]
set off_chain [expr {[llength $scan_flops] - $on_chains}]
result chain_cover [expr {$off_chain == 0}] "$on_chains of [llength $scan_flops] scan flops and $latch_count lockup latches on the $chain_count chains"
set plain [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[[$inst getMaster] isSequential] && ![string match SDF* $master] && ![string match ICG* $master] &&
          ![string match DFFASR* $master] && ![dict exists $seen $inst] ? [$inst getName] : [continue]}
}]
result chain_flops [expr {![llength $plain]}] "[llength $plain] flops or latches neither scan, lockup nor reset synchronizer [lrange $plain 0 3]"

# Scan enable: every scan flop's SE behind buffers from the port, fanout
# bounded. Timing repair of a routed design re-buffers the tree (inverter
# pairs among them) and loads its nets beyond the stitch's fanout; there the
# polarity is checked, and the loads are left to sign-off's electrical check.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set enable_faults 0
set widest 0
set pending [list [$block findNet scan_en] 0]
set reached 0
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach term $loads {
        set master [[[$term getInst] getMaster] getName]
        if {[string match BUF* $master] || ($routed && [string match INV* $master])} {
            lappend pending [[[$term getInst] findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
        } elseif {$inverted} {
            incr enable_faults
        } elseif {[string match SDF* $master] && [[$term getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {![string match ICG* $master]} {
            incr enable_faults
        }
    }
}
if {$routed} {
    result scan_enable [expr {$reached == [llength $scan_flops] && !$enable_faults}] \
        "$reached of [llength $scan_flops] SE pins reached through buffers and inverter pairs, $enable_faults other or inverted loads; routed, widest fanout $widest, judged by sign-off's electrical check"
} else {
    result scan_enable [expr {$reached == [llength $scan_flops] && !$enable_faults && $widest <= $scan_enable_fanout}] \
        "$reached of [llength $scan_flops] SE pins reached through buffers, widest fanout $widest (limit $scan_enable_fanout), $enable_faults other loads"
}

puts "check_floorplan: $def_file, $failures failed"
file mkdir $build_dir/reports
set report [open $build_dir/reports/check_floorplan.rpt w]
puts $report "$def_file\n[join $results \n]\n$failures failed"
close $report
if {$failures} { exit 1 }
