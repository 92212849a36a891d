# Release 1.1 ECO, first stage: the delta of the changed cones on release
# 1.0's routed database. Removed cells go, new cells are placed beside the
# cells that they connect to, new registers become scan flops on the nearest
# chains and take the clock leaf of their own unit's registers; the touched
# nets are routed.
#
# ECO_START_DIR holds release 1.0's final database and its chain table,
# ECO_DELTA the delta (scripts/eco_delta.py), ECO_BUILD the ECO's folder.

source flow/corners.tcl
source flow/settings/eco_clip.tcl
source $::env(LAYOUT_ECO_HOOKS)
set ::clock_tree_built 1
set eco_dir $::env(ECO_BUILD)
set start_dir $::env(ECO_START_DIR)

set ::build_dir $start_dir
load_scenes final
set ::build_dir $eco_dir
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]

# Release 1.0's fill, so that the last stage puts back all of it that no new
# cell needs (the placer takes every filler out to make room)
set handle [open $eco_dir/released_fill.tsv w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![string match FILLER* [$inst getName]]} continue
    set box [$inst getBBox]
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]] \t]
}
close $handle

# The router's session that places and routes the edits starts before them
eco_session_begin

# Delta
set delta {}
set handle [open $::env(ECO_DELTA)]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} continue
    lappend delta [split $line \t]
}
close $handle

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco_apply: no net $name" }
    return $net
}

# Flat names keep a bus index escaped, as the released database holds them
proc odb_name {name} {
    string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "eco_apply: no instance $name" }
    return $inst
}

proc scan_twin {master} {
    foreach {plain scan} $::scan_cell_map {
        if {[string match ${plain}_* $master]} { return [string map [list $plain $scan] $master] }
    }
    error "eco_apply: $master has no scan twin"
}

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Released cells of the old cones
set touched {}
set removed_count 0
foreach fields $delta {
    lassign $fields kind name
    if {$kind ne "remove"} continue
    set inst [find_inst $name]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { dict set touched [[$term getNet] getName] 1 }
    }
    odb::dbInst_destroy $inst
    incr removed_count
}

# New nets and cells; registers become scan flops
set new_cells {}
set new_registers {}
foreach fields $delta {
    lassign $fields kind name master role
    switch $kind {
        net {
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        cell {
            if {$role eq "register"} { set master [scan_twin $master] }
            set handle [$db findMaster $master]
            if {$handle eq "NULL"} { error "eco_apply: no master $master" }
            set inst [odb::dbInst_create $block $handle [odb_name $name]]
            dict set new_cells [$inst getName] $inst
            if {$role eq "register"} { lappend new_registers $inst }
        }
    }
}
foreach fields $delta {
    lassign $fields kind name pin net
    switch $kind {
        pin {
            [[find_inst $name] findITerm $pin] connect [find_net $net]
            dict set touched $net 1
        }
        connect {
            set term [[find_inst $name] findITerm $pin]
            dict set touched [[$term getNet] getName] 1
            $term disconnect
            $term connect [find_net $net]
            dict set touched $net 1
        }
    }
}

# Nets that the removed cells left empty go
set swept 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr swept
    }
}
puts "eco_apply: $removed_count cells removed, [dict size $new_cells] cells added ([llength $new_registers] registers), $swept nets emptied"

# Places: each new cell at the mean place of the cells that it connects to,
# in a few passes so that cells among new cells alone follow their
# neighbours. A cell is drawn to the driver of each net that it reads and,
# unless it is a register, to the loads of the net that it drives (nets of
# many pins tell little and are passed over).
set keepout [[lindex [$block getBlockages] 0] getBBox]
set place {}
proc position {inst} {
    if {[dict exists $::new_cells [$inst getName]]} {
        if {[dict exists $::place [$inst getName]]} { return [dict get $::place [$inst getName]] }
        return ""
    }
    center $inst
}
proc place_pass {keep_registers} {
    global new_cells new_registers place
    dict for {name inst} $new_cells {
        set points {}
        set register [expr {[lsearch -exact $new_registers $inst] >= 0}]
        if {$register && $keep_registers} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$term isInputSignal]} {
                # a load sits by the driver of its net
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { lappend points [position [$other getInst]] }
                }
            } elseif {!$register && [llength [$net getITerms]] <= 24} {
                # a driver by its loads; a register only by what feeds it
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} { lappend points [position [$other getInst]] }
                }
            }
        }
        set points [lmap point $points { expr {$point eq "" ? [continue] : $point} }]
        if {[llength $points]} {
            set xs [lmap point $points { lindex $point 0 }]
            set ys [lmap point $points { lindex $point 1 }]
            dict set place $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
for {set pass 0} {$pass < 12} {incr pass} { place_pass 0 }
proc set_places {} {
    global new_cells place keepout
    dict for {name inst} $new_cells {
        if {![dict exists $place $name]} { error "eco_apply: $name has no placed neighbour" }
        lassign [dict get $place $name] x y
        # out of the keep-out, to its nearest edge
        if {$x > [$keepout xMin] && $x < [$keepout xMax] && $y > [$keepout yMin] && $y < [$keepout yMax]} {
            set moves [list [list [expr {[$keepout xMin] - 1000}] $y] [list [expr {[$keepout xMax] + 1000}] $y] \
                            [list $x [expr {[$keepout yMin] - 1000}]] [list $x [expr {[$keepout yMax] + 1000}]]]
            set best [lindex [lsort -integer -index 0 [lmap move $moves { list [distance $move [list $x $y]] $move }]] 0 1]
            lassign $best x y
            dict set place $name [list $x $y]
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}
set_places

# Clocks: of the leaves that clock the unit's own registers on the same
# clock net, the one with a sink nearest to the register, among those that
# reach no macro (a scheduled pin has a chain of its own) and have taken
# fewer than eco_leaf_loads new sinks
set leaves {}
foreach fields $delta {
    if {[lindex $fields 0] eq "leaves"} { dict set leaves [odb_name [lindex $fields 1]] [lrange $fields 2 end] }
}
set leaf_loads {}
foreach inst $new_registers {
    set name [$inst getName]
    set best ""
    foreach net_name [dict get $leaves $name] {
        set net [find_net $net_name]
        set reaches_macro 0
        set driver ""
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} { set reaches_macro 1 }
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$reaches_macro || $driver eq ""} continue
        # a leaf takes a few new sinks at most, so that none is slowed much
        if {[dict exists $leaf_loads $net_name] && [dict get $leaf_loads $net_name] >= $eco_leaf_loads} continue
        # the new branch joins the leaf net at its nearest sink
        set reach ""
        foreach term [$net getITerms] {
            # released sinks only: a new register already hung there is not yet placed
            if {[$term isOutputSignal] || [dict exists $new_cells [[$term getInst] getName]]} continue
            set gap [distance [center [$term getInst]] [dict get $place $name]]
            if {$reach eq "" || $gap < [lindex $reach 0]} { set reach [list $gap [center [$term getInst]]] }
        }
        if {$best eq "" || [lindex $reach 0] < [lindex $best 0]} { set best [list {*}$reach $net] }
    }
    if {$best eq ""} { error "eco_apply: no clock leaf for $name" }
    lassign $best reach sink net
    dict incr leaf_loads [$net getName]
    [$inst findITerm CLK] connect $net
    dict set touched [$net getName] 1
    puts [format "eco_apply: %s clocked from %s, %.1f um from its nearest sink" $name [$net getName] [to_um $reach]]
    # a register far from its leaf goes beside the leaf's nearest sink, so
    # that its clock branch stays short
    if {[to_um $reach] > $eco_leaf_reach} { dict set place $name $sink }
}
# the logic follows the registers that moved
for {set pass 0} {$pass < 12} {incr pass} { place_pass 1 }
set_places

# Scan enable: the net of the nearest released scan flop, a few new loads each
set released_flops [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]] ? $inst : [continue]}
}]
set enable_loads {}
foreach inst $new_registers {
    set here [dict get $place [$inst getName]]
    set ranked [lsort -integer -index 0 [lmap flop $released_flops { list [distance [center $flop] $here] $flop }]]
    foreach entry $ranked {
        set net [[[lindex $entry 1] findITerm SE] getNet]
        if {[dict exists $enable_loads [$net getName]] && [dict get $enable_loads [$net getName]] >= $eco_enable_loads} continue
        dict incr enable_loads [$net getName]
        [$inst findITerm SE] connect $net
        dict set touched [$net getName] 1
        break
    }
}

# Scan chains as release 1.0 stitched them
set chains {}
set table_clock {}
set handle [open $start_dir/scan_chains.tsv]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position clock instance
    set inst [find_inst [string map {/ .} $instance]]
    dict lappend chains $chain $inst
    dict set table_clock $inst $clock
}
close $handle
set chain_count [dict size $chains]
set lengths {}
set total 0
dict for {chain cells} $chains {
    set count [llength [lmap cell $cells { expr {[string match SDF* [[$cell getMaster] getName]] ? $cell : [continue]} }]]
    dict set lengths $chain $count
    incr total $count
}

# Clock domain of each new register: that of its released peer
foreach fields $delta {
    if {[lindex $fields 0] eq "clock"} {
        dict set table_clock [find_inst [lindex $fields 1]] [dict get $table_clock [find_inst [lindex $fields 2]]]
    }
}

# Each chain's share of the new flops, so that the lengths differ by one at most
incr total [llength $new_registers]
set quota {}
set index 0
foreach chain [lsort -integer [dict keys $chains]] {
    set target [expr {($index + 1) * $total / $chain_count - $index * $total / $chain_count}]
    dict set quota $chain [expr {$target - [dict get $lengths $chain]}]
    incr index
}

# Released flops of a chain on one clock, and the links between two of them
proc chain_flops {chain clock} {
    lmap cell [dict get $::chains $chain] {
        expr {[string match SDF* [[$cell getMaster] getName]] && [dict get $::table_clock $cell] eq $clock ? $cell : [continue]}
    }
}
proc links_of {chain clock} {
    set cells [dict get $::chains $chain]
    set found {}
    for {set i 0} {$i < [llength $cells] - 1} {incr i} {
        set a [lindex $cells $i]
        set b [lindex $cells [expr {$i + 1}]]
        if {![string match SDF* [[$a getMaster] getName]] || ![string match SDF* [[$b getMaster] getName]]} continue
        if {[dict get $::table_clock $a] ne $clock || [dict get $::table_clock $b] ne $clock} continue
        lappend found [list $a $b]
    }
    return $found
}
proc place_of {inst} { dict get $::place [$inst getName] }
proc reach {inst chain clock} {
    set here [place_of $inst]
    tcl::mathfunc::min {*}[lmap cell [chain_flops $chain $clock] { distance [center $cell] $here }]
}

# Shares: each chain takes its quota of new flops as one run, so that a chain
# that passes far from them makes one detour. The chain that holds a clock's
# released flops takes that clock's new flops first; the other clocks' runs go
# into the main clock's chains nearest to them, each between two lockup
# latches; the main clock's new flops fill the rest, nearest chain first.
set by_clock {}
foreach inst $new_registers {
    dict lappend by_clock [dict get $table_clock $inst] $inst
}
set all_chains [lsort -integer [dict keys $chains]]
set main_clock $scan_main_clock
set runs {}
proc centroid {insts} {
    set xs [lmap inst $insts { lindex [place_of $inst] 0 }]
    set ys [lmap inst $insts { lindex [place_of $inst] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc take_nearest {pool chain clock count} {
    set ranked [lsort -integer -index 0 [lmap inst $pool { list [reach $inst $chain $clock] $inst }]]
    set taken [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }]
    list $taken [lmap inst $pool { expr {$inst in $taken ? [continue] : $inst} }]
}
dict for {clock members} $by_clock {
    if {$clock eq $main_clock} continue
    set left $members
    foreach chain $all_chains {
        if {![llength [chain_flops $chain $clock]] || [dict get $quota $chain] < 1} continue
        lassign [take_nearest $left $chain $clock [dict get $quota $chain]] taken left
        dict lappend runs $chain [list $clock $taken 0]
        dict incr quota $chain -[llength $taken]
    }
    while {[llength $left]} {
        set here [centroid $left]
        set ranked [lsort -integer -index 0 [lmap chain $all_chains {
            expr {[dict get $quota $chain] < 1 ? [continue] :
                  [list [tcl::mathfunc::min {*}[lmap cell [chain_flops $chain $main_clock] { distance [center $cell] $here }]] $chain]}
        }]]
        if {![llength $ranked]} { error "eco_apply: no chain has room for the $clock flops left" }
        set chain [lindex $ranked 0 1]
        lassign [take_nearest $left $chain $main_clock [dict get $quota $chain]] taken left
        dict lappend runs $chain [list $clock $taken 1]
        dict incr quota $chain -[llength $taken]
    }
}
set left [dict get $by_clock $main_clock]
while {[llength $left]} {
    set best ""
    foreach chain $all_chains {
        if {[dict get $quota $chain] < 1} continue
        foreach inst $left {
            set gap [reach $inst $chain $main_clock]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $chain] }
        }
    }
    if {$best eq ""} { error "eco_apply: no chain has room for the $main_clock flops left" }
    set chain [lindex $best 1]
    lassign [take_nearest $left $chain $main_clock [dict get $quota $chain]] taken left
    dict lappend runs $chain [list $main_clock $taken 0]
    dict incr quota $chain -[llength $taken]
}

# Each run between the two released flops of its clock whose link it
# lengthens least, in nearest-neighbour order from the link's first flop
set insertions {}
set used_links {}
set latch_count 0
set latch_master [$db findMaster $eco_lockup_latch]
dict for {chain chain_runs} $runs {
    foreach run $chain_runs {
        lassign $run clock members latched
        set link_clock [expr {$latched ? $main_clock : $clock}]
        set here [centroid $members]
        set best ""
        foreach link [links_of $chain $link_clock] {
            set key [join [lmap cell $link { $cell getName }] /]
            if {[dict exists $used_links $key]} continue
            lassign $link a b
            set cost [expr {[distance [center $a] $here] + [distance $here [center $b]] - [distance [center $a] [center $b]]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $link $key] }
        }
        if {$best eq ""} { error "eco_apply: chain $chain has no free link on $link_clock" }
        lassign $best cost link key
        dict set used_links $key 1
        set ordered {}
        set at [center [lindex $link 0]]
        set pool $members
        while {[llength $pool]} {
            set next [lindex [lsort -integer -index 0 [lmap inst $pool { list [distance [place_of $inst] $at] $inst }]] 0 1]
            lappend ordered $next
            set pool [lmap inst $pool { expr {$inst eq $next ? [continue] : $inst} }]
            set at [place_of $next]
        }
        if {$latched} {
            set first [odb::dbInst_create $block $latch_master scan_lockup_eco_$latch_count]
            incr latch_count
            set last [odb::dbInst_create $block $latch_master scan_lockup_eco_$latch_count]
            incr latch_count
            dict set table_clock $first $main_clock
            dict set table_clock $last $clock
            set ordered [list $first {*}$ordered $last]
        }
        dict lappend insertions $chain [list {*}$link $ordered]
    }
}

# Stitching: a -> cells -> b, each cell's scan input from the stage before it.
# A flop whose output would carry the scan path further than this (um) hands
# it to a buffer beside it, so that the long wire loads no functional net.
set scan_hop_buffer_reach 15.0
set hop_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_count 0
proc output_net {inst} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set term [$inst findITerm QN]
    } else {
        set term [$inst findITerm Q]
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $term connect $net
    }
    return $net
}
proc input_term {inst} {
    if {[string match SDF* [[$inst getMaster] getName]]} { return [$inst findITerm SI] }
    return [$inst findITerm D]
}
proc position_of {inst} {
    if {[dict exists $::place [$inst getName]]} { return [place_of $inst] }
    center $inst
}
proc place_beside {inst other} {
    lassign [position_of $other] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set ::place [$inst getName] [list $x $y]
}
# The net that carries the scan path from one cell to the next
proc hop_net {from to} {
    set net [output_net $from]
    dict set ::touched [$net getName] 1
    if {![string match SDF* [[$from getMaster] getName]]} { return $net }
    if {[to_um [distance [position_of $from] [position_of $to]]] <= $::scan_hop_buffer_reach} { return $net }
    set buffer [odb::dbInst_create [ord::get_db_block] $::hop_buffer scan_hop_eco_$::buffer_count]
    incr ::buffer_count
    place_beside $buffer $from
    dict set ::new_cells [$buffer getName] $buffer
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
    [$buffer findITerm Y] connect $out
    dict set ::touched [$out getName] 1
    return $out
}
dict for {chain entries} $insertions {
    foreach entry $entries {
        lassign $entry a b cells
        set previous $a
        foreach cell $cells {
            if {![string match SDF* [[$cell getMaster] getName]]} {
                # a lockup latch beside the flop before it, on that flop's clock
                place_beside $cell $previous
                [$cell findITerm CLK] connect [[$previous findITerm CLK] getNet]
                dict set touched [[[$previous findITerm CLK] getNet] getName] 1
                dict set new_cells [$cell getName] $cell
            }
            set term [input_term $cell]
            if {[$term getNet] ne "NULL"} { $term disconnect }
            $term connect [hop_net $previous $cell]
            set previous $cell
        }
        set term [$b findITerm SI]
        $term disconnect
        $term connect [hop_net $previous $b]
        set cells_now [dict get $chains $chain]
        set at [lsearch -exact $cells_now $a]
        dict set chains $chain [linsert $cells_now [expr {$at + 1}] {*}$cells]
    }
}
puts "eco_apply: $latch_count lockup latches and $buffer_count scan path buffers added"
set handle [open $eco_dir/scan_chains.tsv w]
puts $handle "chain\tposition\tclock\tinstance"
dict for {chain cells} [lsort -stride 2 -integer $chains] {
    set position 0
    foreach cell $cells {
        puts $handle "$chain\t$position\t[dict get $table_clock $cell]\t[string map {. /} [$cell getName]]"
        incr position
    }
    set count [llength [lmap cell $cells { expr {[string match SDF* [[$cell getMaster] getName]] ? $cell : [continue]} }]]
    puts "eco_apply: chain $chain, [expr {$count - [dict get $lengths $chain]}] new flops, $count in all"
}
close $handle

# Every new cell on both supplies
global_connect
puts "eco_apply: [dict size $touched] nets touched by the edits"

# Placed and routed: new cells go to legal sites, and the touched nets are
# routed. Every released cell is locked meanwhile, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set result [eco_session_place_and_route [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]]
puts "eco_apply: placed and routed: $result"
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco_apply: [wiring_faults] wiring faults"

# What moved
set file [open $eco_dir/new_cells.txt w]
dict for {name inst} $new_cells {
    if {[$block findInst $name] eq "NULL"} continue
    if {![dict exists $place $name]} { dict set place $name [center $inst] }
    lassign [dict get $place $name] x y
    lassign [center $inst] px py
    puts $file [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name [[$inst getMaster] getName] [to_um $px] [to_um $py] [to_um [distance [list $x $y] [list $px $py]]]]
}
close $file

save_stage eco_apply
extract_parasitics -for_timing
report_stage_timing eco_apply
