# Worst placed setup path of each path class at SS, ideal clocks
# The macro input paths also show what their planned early clock will cost.

source flow/stage.tcl
source flow/settings/cts.tcl
load_stage detail_place $sdc_func
estimate_parasitics -placement

proc macro_inputs {pattern} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![string match *clk [get_property $pin lib_pin_name]]} { lappend pins $pin }
        }
    }
    return $pins
}

proc macro_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend cells [get_cells [$inst getName]] }
    }
    return $cells
}

# {name from to}; either side may be any
set classes [list \
    counter       any [get_cells u_out.clip_bins*] \
    ul_tready     [get_ports ul_tready] any \
    tap_broadcast [get_cells u_shaper.shaped_tap*] [get_cells u_conv.g_lane*] \
    lane_loop     [get_cells u_conv.g_lane*.u_lane.acc_q*] [get_cells u_conv.g_lane*.u_lane.acc_q*] \
    ring_read     [macro_cells u_ring.*] any \
    ring_address  any [macro_inputs u_ring.*] \
]

set report [open $build_dir/reports/path_classes.tsv w]
puts $report "class\tslack_ps\tplanned_offset_ps\tstart\tend"

# A class's worst path over every path group
proc report_class {name from to offset} {
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    foreach {option objects} [list -from $from -to $to] {
        if {$objects eq "any"} continue
        if {![llength $objects]} { error "path_classes: class $name names nothing on its $option side" }
        lappend options $option $objects
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} { error "path_classes: no path in class $name" }
    set path [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0]
    set slack [expr {1e12 * [$path slack]}]
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    puts [format "path_classes: %-28s %7.1f ps%s, %s to %s" $name $slack \
        [expr {$offset ? [format ", %.1f ps with the macro clock %d ps early" [expr {$slack - $offset}] $offset] : ""}] $start $end]
    puts $::report [join [list $name [format %.1f $slack] $offset $start $end] \t]
}

foreach {name from to} $classes {
    report_class $name $from $to 0
}

# Inputs of each scheduled macro pin's side
foreach {path clock offset} $macro_clock_offsets {
    if {$clock ne "clk_core"} continue
    set macro [string map {/ .} [file dirname $path]]
    set pins [macro_inputs $macro]
    if {[file tail $path] ne "clk"} {
        set side [string index [file tail $path] 0]
        set pins [lmap pin $pins { expr {[string index [get_property $pin lib_pin_name] 0] eq $side ? $pin : [continue]} }]
    }
    report_class "inputs $path" any $pins $offset
}

# The near-critical population of clk_core
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50]
set bins {0 0 0 0 0}
foreach path $ends {
    if {[get_name [$path endpoint_clock]] ne "clk_core"} continue
    set slack [expr {1e12 * [$path slack]}]
    set bin [expr {$slack < 0 ? 0 : $slack < 10 ? 1 : $slack < 20 ? 2 : $slack < 35 ? 3 : 4}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
}
puts [format "path_classes: clk_core endpoints below 0 ps %d, 0 to 10 ps %d, 10 to 20 ps %d, 20 to 35 ps %d, 35 to 50 ps %d" {*}$bins]
close $report
