# Scan chains by location, lockup latches between clocks, and the scan enable tree

source flow/stage.tcl
load_stage global_place $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]
set functional_clocks [lsort -unique $scan_chain_clocks]

proc center_of {inst} {
    set box [$inst getBBox]
    list [to_um [$box xCenter]] [to_um [$box yCenter]]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

# Functional clock ports behind a clock net, through buffers, inverters,
# clock gates (their CLK pin only) and the root muxes
proc clock_ports {net} {
    if {[dict exists $::clock_cache $net]} { return [dict get $::clock_cache $net] }
    set found {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getName] in $::functional_clocks} {
            lappend found [$term getName]
        }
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
            if {[$term getNet] ne "NULL"} {
                lappend found {*}[clock_ports [$term getNet]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::clock_cache $net $found
    return $found
}
set clock_cache {}

# Scan flops by clock; a synchronizer's first stage travels with its second stage
set units {}
set cell_clock {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_ports [[$inst findITerm CLK] getNet]]
    if {[llength $clock] != 1} { error "scan_stitch: [$inst getName] has clocks {$clock}" }
    incr flop_count
    set name [$inst getName]
    if {[string match *stage2_q* $name]} {
        set first [$block findInst [string map {stage2_q stage1_q} $name]]
        if {$first ne "NULL"} continue
    }
    set members [list $inst]
    if {[string match *stage1_q* $name]} {
        set second [$block findInst [string map {stage1_q stage2_q} $name]]
        if {$second ne "NULL"} { lappend members $second }
    }
    foreach member $members { dict set cell_clock $member $clock }
    dict lappend units $clock [list {*}[center_of $inst] $members]
}

# Chain order within a box: down the west half and up the east half in
# rows of the given height, so that each chain starts and ends on the north side
proc snake {items rows} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set split [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set top [tcl::mathfunc::max {*}$ys]
    set west {}
    set east {}
    foreach item $items {
        lassign $item x y
        set row [expr {int(($top - $y) / $rows)}]
        if {$x < $split} {
            lappend west [list $row [expr {($row % 2) ? -$x : $x}] $item]
        } else {
            lappend east [list [expr {-$row}] [expr {($row % 2) ? $x : -$x}] $item]
        }
    }
    set ordered {}
    foreach half [list $west $east] {
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $half]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

proc distance {item point} {
    expr {abs([lindex $item 0] - [lindex $point 0]) + abs([lindex $item 1] - [lindex $point 1])}
}

# Flops of one part of a chain in snake order. Given a start point, the part
# begins at the flop nearest to it: the snake's two ends lie side by side, so
# it is cut open there instead. A synchronizer's first stage never ends a
# part, since it may feed only its second stage.
proc chain_part {items {start ""}} {
    set ordered [snake $items $::scan_row_height]
    if {$start ne ""} {
        set distances [lmap item $ordered { distance $item $start }]
        set first [lsearch -exact -real $distances [tcl::mathfunc::min {*}$distances]]
        set ordered [concat [lrange $ordered $first end] [lrange $ordered 0 [expr {$first - 1}]]]
    }
    set flops {}
    foreach item $ordered {
        lappend flops {*}[lindex $item 2]
    }
    if {[string match *stage1_q* [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }
    return $flops
}

# Units nearest a point, up to a count of flops, and the units left over
proc take_nearest {pool point count} {
    set ranked [lsort -real -index 0 [lmap item $pool { list [distance $item $point] $item }]]
    set taken {}
    set left {}
    set total 0
    foreach entry $ranked {
        set item [lindex $entry 1]
        set size [llength [lindex $item 2]]
        if {$total + $size <= $count} {
            lappend taken $item
            incr total $size
        } else {
            lappend left $item
        }
    }
    list $taken $left
}

# Chain lengths: the scan flops shared out as evenly as eight chains allow
set chain_count [llength $scan_chain_clocks]
set targets {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend targets [expr {($index + 1) * $flop_count / $chain_count - $index * $flop_count / $chain_count}]
}

# A chain that starts on another clock takes all of that clock's flops, then a
# lockup latch beside the last of them, then the main clock's flops nearest to it
set lockup_master [$db findMaster $scan_lockup_latch]
set pool [dict get $units $scan_main_clock]
set chains {}
foreach clock $functional_clocks {
    if {$clock eq $scan_main_clock} continue
    set indexes [lsearch -all -exact $scan_chain_clocks $clock]
    if {[llength $indexes] != 1} { error "scan_stitch: $clock heads [llength $indexes] chains, not one" }
    set index [lindex $indexes 0]
    set head [chain_part [dict get $units $clock]]
    set tail_count [expr {[lindex $targets $index] - [llength $head]}]
    if {$tail_count < 1} { error "scan_stitch: $clock has [llength $head] flops, more than chain $index holds" }

    set last [lindex $head end]
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$index]
    $latch setLocation [[$last getBBox] xMax] [[$last getBBox] yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    dict set cell_clock $latch $clock

    set end_point [center_of $last]
    lassign [take_nearest $pool $end_point $tail_count] taken pool
    dict set chains $index [list {*}$head $latch {*}[chain_part $taken $end_point]]
}

# The main clock's other flops in strips west to east, one a chain, each cut
# where the running count reaches the running target
set items [lsort -real -index 0 $pool]
set main_indexes [lsearch -all -exact $scan_chain_clocks $scan_main_clock]
set next 0
set taken 0
set goal 0
foreach index $main_indexes {
    incr goal [lindex $targets $index]
    set part {}
    while {$next < [llength $items]} {
        set item [lindex $items $next]
        set size [llength [lindex $item 2]]
        if {$taken + $size > $goal && $index != [lindex $main_indexes end]} break
        lappend part $item
        incr taken $size
        incr next
    }
    dict set chains $index [chain_part $part]
}

# Port buffers on the scan ports, placed at their pins
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
proc pin_location {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    list [$box xCenter] [$box yCenter]
}
proc add_buffer {name location} {
    set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}


set report [open $build_dir/scan_chains.tsv w]
puts $report "chain\tposition\tclock\tinstance"
set stitched 0
dict for {index chain} [lsort -stride 2 -integer $chains] {
    set clock [lindex $scan_chain_clocks $index]
    set flops [lmap cell $chain { expr {[$cell getMaster] eq $lockup_master ? [continue] : $cell} }]
    incr stitched [llength $flops]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set in_buffer [add_buffer scan_in_buffer_$index [pin_location $scan_in]]
    [$in_buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block scan_in_buffered_$index]
    [$in_buffer findITerm Y] connect $link

    set position 0
    foreach cell $chain {
        if {[$cell getMaster] eq $lockup_master} {
            [$cell findITerm D] connect $link
            set link [odb::dbNet_create $block scan_lockup_q_$index]
            [$cell findITerm Q] connect $link
        } else {
            [$cell findITerm SI] disconnect
            [$cell findITerm SI] connect $link
            set link [[$cell findITerm QN] getNet]
        }
        puts $report "$index\t$position\t[dict get $cell_clock $cell]\t[string map {. /} [$cell getName]]"
        incr position
    }

    # The RTL ties scan_out low; the tie goes and the chain's last stage drives the port
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set tie [driver_of $tied]
        if {$tie ne ""} {
            set tie_inst [$tie getInst]
            $tie disconnect
            set driving [lmap term [$tie_inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }]
            if {![llength $driving]} { odb::dbInst_destroy $tie_inst }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    # A buffer beside the last flop takes the wire to the port off its functional net
    set last [lindex $chain end]
    set tap [add_buffer scan_out_tap_$index [list [[$last getBBox] xMin] [[$last getBBox] yMin]]]
    [$tap findITerm A] connect $link
    set link [odb::dbNet_create $block scan_out_tapped_$index]
    [$tap findITerm Y] connect $link
    set out_buffer [add_buffer scan_out_buffer_$index [pin_location $scan_out]]
    [$out_buffer findITerm A] connect $link
    set out_net [odb::dbNet_create $block scan_out_buffered_$index]
    [$out_buffer findITerm Y] connect $out_net
    $scan_out connect $out_net

    set latches [lmap cell $chain { expr {[$cell getMaster] eq $lockup_master ? [$cell getName] : [continue]} }]
    puts [format "scan_stitch: chain %d from %-8s %5d flops%s, first %s, last %s" $index $clock [llength $flops] \
        [expr {[llength $latches] ? ", through [join $latches {, }]" : ""}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
if {$stitched != $flop_count} { error "scan_stitch: $stitched of $flop_count scan flops on the chains" }
puts "scan_stitch: $flop_count scan flops on [dict size $chains] chains"

# Scan enable tree: the buffers that placement put on scan_en go, and the
# tree is built again from its sinks, leaf buffers by tile and levels above
# them until one buffer can drive the rest from the port
set enable_buffer [$db findMaster $scan_enable_buffer]
set enable_net [$block findNet scan_en]
set loads {}
set tree {}
set pending [list $enable_net 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend tree $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
        } elseif {$inverted} {
            error "scan_stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend loads $term
        }
    }
}
foreach term $loads {
    $term disconnect
    $term connect $enable_net
}
foreach inst $tree {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "scan_stitch: scan enable reaches [llength $loads] pins"
set level 0
set tile $scan_enable_tile
while {[llength $loads] > $scan_enable_fanout} {
    set tiles {}
    foreach term $loads {
        lassign [center_of [$term getInst]] x y
        dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $term
    }
    set drivers {}
    set count 0
    dict for {key members} $tiles {
        for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
            set group [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
            set xs [lmap term $group { lindex [center_of [$term getInst]] 0 }]
            set ys [lmap term $group { lindex [center_of [$term getInst]] 1 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set name scan_enable_buffer_${level}_$count
            set buffer [odb::dbInst_create $block $enable_buffer $name]
            $buffer setLocation [um $x] [um $y]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block scan_enable_${level}_$count]
            [$buffer findITerm Y] connect $net
            foreach term $group {
                $term disconnect
                $term connect $net
            }
            [$buffer findITerm A] connect $enable_net
            lappend drivers [$buffer findITerm A]
            incr count
        }
    }
    puts "scan_stitch: scan enable level $level, $count buffers"
    set loads $drivers
    set tile [expr {$tile * 3}]
    incr level
}
set root [odb::dbInst_create $block $enable_buffer scan_enable_port_buffer]
$root setLocation {*}[pin_location [$block findBTerm scan_en]]
$root setPlacementStatus PLACED
set net [odb::dbNet_create $block scan_enable_root]
[$root findITerm Y] connect $net
foreach term $loads {
    $term disconnect
    $term connect $net
}
[$root findITerm A] connect $enable_net

global_connect

save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
