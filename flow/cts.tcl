# Clock trees, and the macros' clock pins hung on them at their planned offsets

source flow/corners.tcl
load_scenes detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
# Left on, the tree builder gives the macros a tree of their own, which
# clocks them far from the registers that they talk to.
set hung {}
foreach {path clock offset} $macro_clock_offsets {
    set inst [find_macro [file dirname $path]]
    set term [$inst findITerm [file tail $path]]
    if {[$term getNet] eq "NULL"} { error "cts: $path has no clock net" }
    lappend hung [list $path $clock $offset $term]
    $term disconnect
}
puts "cts: [llength $hung] macro clock pins off the tree"

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -apply_ndr $clock_ndr
report_cts

estimate_parasitics -placement
set ::clock_tree_built 1
set means {}
foreach clock {clk_core clk_fe clk_apb} {
    dict set means $clock [mean_clock_arrival $clock func_slow]
    puts [format "cts: %-8s mean register arrival %.1f ps at SS, %.1f ps at FF" $clock \
        [dict get $means $clock] [mean_clock_arrival $clock func_fast]]
}

# Each macro pin is fed from a trunk net through a chain of buffers: one
# beside the pin, and for a far tap one at the tap and repeaters between.
# Trunk nets are ranked by their arrival plus a guess of the chain's delay,
# the best few are built, legalized and timed in turn, and the guess learns
# from each try.
proc pin_location {term} {
    set box [$term getBBox]
    list [to_um [$box xCenter]] [to_um [$box yCenter]]
}

proc tap_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "tap [$net getName] has no driver"
}

proc chain_stages {distance} {
    expr {$distance <= $::macro_single_reach ? 1 : 1 + int(ceil(($distance - $::macro_single_reach) / $::macro_repeater_step))}
}

proc hang {term net last_master name} {
    set block [ord::get_db_block]
    set macro_box [[$term getInst] getBBox]
    lassign [pin_location $term] px py
    set px [expr {$px < [to_um [$macro_box xCenter]] ? $px - 1.0 : $px + 1.0}]
    lassign [pin_location [tap_driver $net]] tx ty
    set stages [chain_stages [expr {abs($tx - $px) + abs($ty - $py)}]]
    set chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {$stages == 1 ? 1.0 : double($stage) / ($stages - 1)}]
        set master [expr {$stage == $stages - 1 ? $last_master : $stage == 0 ? $::macro_tap_buffer : $::macro_far_buffer}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$stage]
        $buffer setLocation [um [expr {$tx + $share * ($px - $tx)}]] [um [expr {$ty + $share * ($py - $ty)}]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_${stage}_net]
        [$buffer findITerm Y] connect $net
        lappend chain $buffer
    }
    $term connect $net
    return $chain
}

# Trunk nets of each clock as the tree left them, with the place and arrival
# of their drivers. Only the tree's own buffers serve as taps: the root mux
# is a weak cell, and a load on its output slows the whole tree.
proc trunk_table {} {
    set trunks {}
    foreach clock [lsort -unique [lmap {path clock offset} $::macro_clock_offsets { set clock }]] {
        foreach net [clock_trunk_nets $clock] {
            set driver [tap_driver $net]
            if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            if {[string match *_clock_*_net [$net getName]]} continue
            set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock func_slow]
            if {$arrival ne ""} { dict lappend trunks $clock [list $net {*}[pin_location $driver] $arrival] }
        }
    }
    return $trunks
}
set trunks [trunk_table]

proc try_tap {term net master name macro_pin clock} {
    trial_open
    hang $term $net $master $name
    estimate_parasitics -placement
    set arrival [clock_arrival $macro_pin $clock func_slow]
    trial_take_back
    return $arrival
}

proc search_tap {path clock target term} {
    lassign [pin_location $term] px py
    set name [string map {/ _} $path]_clock
    set macro_pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]

    set ranked {}
    foreach trunk [dict get $::trunks $clock] {
        lassign $trunk net dx dy arrival
        set stages [chain_stages [expr {abs($dx - $px) + abs($dy - $py)}]]
        if {$stages > $::macro_max_stages} continue
        set guess [expr {[dict exists $::stage_guess $stages] ? [dict get $::stage_guess $stages] : $stages * 25.0}]
        set predicted [expr {$arrival + $guess}]
        lappend ranked [list [expr {abs($predicted - $target)}] $net $stages $arrival]
    }
    # The best few of each chain length, nearest first, so that far taps high
    # in the tree are tried beside near ones low in it
    set picked {}
    foreach candidate [lsort -real -index 0 $ranked] {
        set stages [lindex $candidate 2]
        if {[dict exists $picked $stages] && [llength [dict get $picked $stages]] >= $::macro_tap_trials} continue
        dict lappend picked $stages $candidate
    }
    set ranked [lsort -real -index 0 [concat {*}[dict values $picked]]]

    set best {}
    set first [lindex $::macro_clock_buffers 0]
    foreach candidate $ranked {
        lassign $candidate -> net stages tap_arrival
        set arrival [try_tap $term $net $first $name $macro_pin $clock]
        if {$arrival eq ""} continue
        set delay [expr {$arrival - $tap_arrival}]
        dict set ::stage_guess $stages [expr {[dict exists $::stage_guess $stages] ? 0.5 * ([dict get $::stage_guess $stages] + $delay) : $delay}]
        if {![llength $best] || abs($arrival - $target) < [lindex $best 0]} {
            set best [list [expr {abs($arrival - $target)}] $net $first $arrival]
        }
        if {[lindex $best 0] < $::macro_tap_tolerance} break
    }
    if {[llength $best]} {
        set net [lindex $best 1]
        foreach master [lrange $::macro_clock_buffers 1 end] {
            set arrival [try_tap $term $net $master $name $macro_pin $clock]
            if {$arrival ne "" && abs($arrival - $target) < [lindex $best 0]} {
                set best [list [expr {abs($arrival - $target)}] $net $master $arrival]
            }
        }
    }
    if {![llength $best]} { error "cts: no tap of $clock reaches $path" }
    lassign $best miss net master arrival
    set chain [hang $term $net $master $name]
    detailed_placement
    puts [format "cts: %-36s plan %6.1f ps, tap %s through %d buffers, %6.1f ps" \
        $path $target [$net getName] [llength $chain] $arrival]
    return [list $net $chain $arrival]
}

set stage_guess {}
set built {}
set shift {}
foreach entry $hung {
    lassign $entry path clock offset term
    dict set built $path [search_tap $path $clock [expr {[dict get $means $clock] - $offset}] $term]
}

# The chains load the trunk and move the mean a little; a pin that ends far
# from its plan is built again against the new mean, for a few rounds
for {set round 0} {$round < $macro_rounds} {incr round} {
    estimate_parasitics -placement
    foreach clock [dict keys $means] {
        dict set means $clock [mean_clock_arrival $clock func_slow]
    }
    set trunks [trunk_table]
    set again 0
    foreach entry $hung {
        lassign $entry path clock offset term
        set target [expr {[dict get $means $clock] - $offset}]
        set arrival [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $clock func_slow]
        if {abs($arrival - $target) <= 2 * $macro_tap_tolerance} continue
        puts [format "cts: %s lands at %.1f ps against %.1f ps, built again" $path $arrival $target]
        # Legalizing moves the chain from where its try was timed; the next
        # search aims off by what that cost last time
        set chosen [lindex [dict get $built $path] 2]
        set before [expr {[dict exists $shift $path] ? [dict get $shift $path] : 0.0}]
        dict set shift $path [expr {$before + $arrival - $chosen}]
        foreach buffer [lindex [dict get $built $path] 1] {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        dict set built $path [search_tap $path $clock [expr {$target - [dict get $shift $path]}] $term]
        incr again
    }
    if {!$again} break
}

# Later steps size or remove cells that were put in by hand, unless told not to
dict for {path chain} $built {
    foreach buffer [lindex $chain 1] {
        $buffer setDoNotTouch 1
    }
}

detailed_placement
check_placement
global_connect
check_supplies

# Offsets as built
estimate_parasitics -placement
set report [open $build_dir/cts_offsets.tsv w]
puts $report "pin\tclock\toffset_ps\tmean_ps\tplanned_ps\tachieved_ps\ttap\tbuffers"
foreach entry $hung {
    lassign $entry path clock offset term
    set mean [mean_clock_arrival $clock func_slow]
    set arrival [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $clock func_slow]
    lassign [dict get $built $path] net chain
    puts [format "cts: %-36s %-8s %6.1f ps, %5.1f ps before the mean (plan %.0f)" $path $clock $arrival [expr {$mean - $arrival}] $offset]
    puts $report [join [list $path $clock $offset [format %.1f $mean] [format %.1f [expr {$mean - $offset}]] \
        [format %.1f $arrival] [$net getName] [llength $chain]] \t]
}
close $report
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast

save_stage cts
