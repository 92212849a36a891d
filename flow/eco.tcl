# Last repairs on the routed database, on extracted wires

source flow/corners.tcl
set ::clock_tree_built 1
load_scenes detail_route
set_extraction_rules_file $platform_dir/rcx_patterns.rules

extract_parasitics -for_timing
report_stage_timing eco_start

# Scheduled offsets on extracted wires
# The macro clocks were hung on placement estimates, which read a long chain
# up to 45 ps slower than it routes. A pin that lands further from plan than
# the tolerance is trimmed: its last buffer resized, a buffer added ahead of
# it, or a single new buffer fed from a trunk net nearby. Each change is
# priced by the difference that it makes on placement estimates, added to
# the extracted arrival, and each round is routed and extracted again.
set block [ord::get_db_block]
set db [ord::get_db]

proc macro_pin {path} {
    get_pins [[find_macro [file dirname $path]] getName]/[file tail $path]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

# Buffers of a pin's chain, from the pin back to the trunk
proc chain_of {path} {
    set term [[find_macro [file dirname $path]] findITerm [file tail $path]]
    set prefix [string map {/ _} $path]_
    set chain {}
    set net [$term getNet]
    while {[set driver [driver_of $net]] ne "" && [string match $prefix* [[$driver getInst] getName]]} {
        set chain [linsert $chain 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc place_at {inst x y} {
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
}

# A buffer ahead of the last one of a chain, beside it
proc insert_before {last master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [$last getBBox]
    place_at $buffer [to_um [$box xMin]] [to_um [$box yMin]]
    set input [$last findITerm A]
    [$buffer findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    return $buffer
}

# The edits, each made the same way for a try and for good
proc trim {path kind value} {
    set block [ord::get_db_block]
    set chain [chain_of $path]
    set last [lindex $chain end]
    set name [string map {/ _} $path]_trim[incr ::trim_count]
    foreach inst $chain { $inst setDoNotTouch 0 }
    switch $kind {
        resize {
            $last swapMaster [[ord::get_db] findMaster $value]
        }
        insert {
            lappend chain [insert_before $last $value $name]
        }
        retap {
            lassign $value tap stages
            set term [[find_macro [file dirname $path]] findITerm [file tail $path]]
            foreach inst $chain {
                odb::dbInst_destroy $inst
            }
            $term disconnect
            set box [[$term getInst] getBBox]
            set x [to_um [[$term getBBox] xCenter]]
            set y [to_um [[$term getBBox] yCenter]]
            set places [list [list [expr {$x < [to_um [$box xCenter]] ? $x - 1.0 : $x + 1.0}] $y]]
            if {$stages == 2} {
                set driver [driver_of $tap]
                set places [linsert $places 0 [list [to_um [[$driver getBBox] xCenter]] [to_um [[$driver getBBox] yCenter]]]]
            }
            set net $tap
            set chain {}
            foreach place $places {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_far_buffer] ${name}_[llength $chain]]
                place_at $buffer {*}$place
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $block ${name}_[llength $chain]_net]
                [$buffer findITerm Y] connect $net
                lappend chain $buffer
            }
            $term connect $net
            foreach master [lrange $value 2 end] {
                lappend chain [insert_before [lindex $chain end] $master ${name}_trim[llength $chain]]
            }
        }
    }
    foreach inst $chain { $inst setDoNotTouch 1 }
}

# Nets left without a driver or loads by a retap go
proc sweep_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
}

proc estimated {pin clock} {
    estimate_parasitics -placement
    clock_arrival $pin $clock func_slow
}

set trim_count 0
for {set round 0} {$round < $eco_offset_rounds} {incr round} {
    extract_parasitics -for_timing
    set means {}
    set off {}
    foreach {path clock offset} $macro_clock_offsets {
        if {![dict exists $means $clock]} { dict set means $clock [mean_clock_arrival $clock func_slow] }
        set arrival [clock_arrival [macro_pin $path] $clock func_slow]
        set target [expr {[dict get $means $clock] - $offset}]
        puts [format "eco: round %d %-36s %6.1f ps before the mean, plan %.0f" $round $path [expr {[dict get $means $clock] - $arrival}] $offset]
        if {abs($arrival - $target) > $eco_offset_tolerance} { lappend off [list $path $clock $arrival $target] }
    }
    if {![llength $off]} break

    # Placement estimates read the chains slower than extraction does; their
    # ratio on the chains as they stand scales the estimate of a new one
    set extracted_delay 0.0
    set chain_taps {}
    set stage_count 0
    foreach {path clock offset} $macro_clock_offsets {
        incr stage_count [llength [chain_of $path]]
        set first [[lindex [chain_of $path] 0] findITerm A]
        set tap_pin [get_pins [[[driver_of [$first getNet]] getInst] getName]/[[[driver_of [$first getNet]] getMTerm] getName]]
        lappend chain_taps [list [macro_pin $path] $tap_pin $clock]
        set extracted_delay [expr {$extracted_delay + [clock_arrival [macro_pin $path] $clock func_slow] - [clock_arrival $tap_pin $clock func_slow]}]
    }
    estimate_parasitics -placement
    set estimated_delay 0.0
    foreach entry $chain_taps {
        lassign $entry pin tap_pin clock
        set estimated_delay [expr {$estimated_delay + [clock_arrival $pin $clock func_slow] - [clock_arrival $tap_pin $clock func_slow]}]
    }
    set chain_scale [expr {$extracted_delay / $estimated_delay}]
    puts [format "eco: round %d, chains extract at %.2f of their estimate" $round $chain_scale]
    extract_parasitics -for_timing

    # Trunk nets near each pin, with their extracted arrivals
    set taps {}
    foreach entry $off {
        lassign $entry path clock
        set term [[find_macro [file dirname $path]] findITerm [file tail $path]]
        set px [to_um [[$term getBBox] xCenter]]
        set py [to_um [[$term getBBox] yCenter]]
        foreach net [clock_trunk_nets $clock] {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            if {[string match *_clock_* [[$driver getInst] getName]] || [string match *_trim* [[$driver getInst] getName]]} continue
            set dx [to_um [[$driver getBBox] xCenter]]
            set dy [to_um [[$driver getBBox] yCenter]]
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$distance > $macro_single_reach + $macro_repeater_step} continue
            set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set stages [expr {$distance > $macro_single_reach ? 2 : 1}]
            dict lappend taps $path [list $net $stages $driver_pin [clock_arrival $driver_pin $clock func_slow]]
        }
    }

    set edits {}
    foreach entry $off {
        lassign $entry path clock arrival target
        set pin [macro_pin $path]
        set base [estimated $pin $clock]
        set best [list [expr {abs($arrival - $target)}] none {}]
        # An early pin takes delay, a late one a stronger last buffer or a
        # tap higher in the tree
        set current [[[lindex [chain_of $path] end] getMaster] getName]
        set at [lsearch -exact $eco_trim_buffers $current]
        set tries {}
        if {$arrival < $target} {
            foreach master $eco_trim_buffers { lappend tries insert $master }
            foreach master [lrange $eco_trim_buffers 0 [expr {$at < 0 ? -1 : $at - 1}]] { lappend tries resize $master }
        } else {
            foreach master [lrange $eco_trim_buffers [expr {$at < 0 ? 0 : $at + 1}] end] { lappend tries resize $master }
        }
        foreach {kind value} $tries {
            trial_open
            trim $path $kind $value
            set new [estimated $pin $clock]
            trial_take_back
            if {$new eq ""} continue
            set predicted [expr {$arrival + $new - $base}]
            if {abs($predicted - $target) < [lindex $best 0]} { set best [list [expr {abs($predicted - $target)}] $kind $value] }
        }
        if {$arrival > $target && [lindex $best 0] > $eco_retap_threshold && [dict exists $taps $path]} {
            # The taps that leave room for a stage's usual delay, latest first:
            # a new chain tends to come out slower than that, rarely faster
            set usual [expr {$extracted_delay / $stage_count}]
            set ranked {}
            foreach tap [dict get $taps $path] {
                set rough [expr {[lindex $tap 3] + [lindex $tap 1] * $usual}]
                if {$rough <= $target} { lappend ranked [list $rough $tap] }
            }
            set ranked [lsort -real -decreasing -index 0 $ranked]
            foreach entry [lrange $ranked 0 [expr {$eco_retap_trials - 1}]] {
                lassign [lindex $entry 1] net stages driver_pin tap_arrival
                # A tap far too early takes one or two buffers of delay ahead of the last
                set extras [list {}]
                foreach master $eco_trim_buffers {
                    lappend extras [list $master] [list $master $master]
                }
                foreach extra $extras {
                    set value [list $net $stages {*}$extra]
                    trial_open
                    trim $path retap $value
                    set new [estimated $pin $clock]
                    set tap_estimate [clock_arrival $driver_pin $clock func_slow]
                    trial_take_back
                    if {$new eq "" || $tap_estimate eq ""} continue
                    set predicted [expr {$tap_arrival + $chain_scale * ($new - $tap_estimate)}]
                    puts [format "eco: %s from %s in %d %s, %.1f ps foreseen against %.1f" $path [$net getName] $stages $extra $predicted $target]
                    if {$predicted <= $target + $eco_offset_tolerance && abs($predicted - $target) < [lindex $best 0]} {
                        set best [list [expr {abs($predicted - $target)}] retap $value]
                    }
                }
            }
        }

        lassign $best miss kind value
        if {$kind eq "none"} continue
        lappend edits $path $kind $value
        puts [format "eco: %-36s %s %s, %.1f ps from plan foreseen" $path $kind [expr {$kind eq "retap" ? "[[lindex $value 0] getName] in [lindex $value 1] [lrange $value 2 end]" : $value}] $miss]
    }
    if {![llength $edits]} break

    # A round that leaves the wiring open or a rule broken is taken back
    trial_open
    global_route -start_incremental
    foreach {path kind value} $edits {
        trim $path $kind $value
    }
    sweep_nets
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
    set markers [route_finish]
    set faults [wiring_faults]
    if {$markers || $faults} {
        trial_take_back
        puts "eco: round $round left $markers markers and $faults wiring faults, taken back"
        break
    }
    trial_keep
}
extract_parasitics -for_timing

# Each round repairs setup and hold at every scene, routes the touched nets
# again and extracts them, and is taken back if it loses
routed_timing_repair $eco_setup_margin $eco_hold_margin \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer] $eco_rounds

extract_parasitics -for_timing
report_design_area
report_stage_timing eco
puts "eco: [wiring_faults] wiring faults"

save_stage eco
