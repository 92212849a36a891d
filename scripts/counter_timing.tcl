# Timing of the CLIP_BINS counter and the port's accepted flags on a routed
# database (TIMING_BUILD), at SS and FF in func, on extracted wires

source flow/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set ::clock_tree_built 1
set timing_modes [list func $sdc_func]
set timing_corners {SS SS FF FF}
set ::build_dir $::env(TIMING_BUILD)
load_scenes final
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set output [open $::env(TIMING_OUTPUT) w]
puts $output "from\tto\tscene\tside\tslack_ps\tstartpoint\tendpoint"

proc flop {name} {
    get_cells -quiet "u_out.${name}\$*"
}
proc worst {from to scene side} {
    set paths [find_timing_paths -from $from -to $to -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    return [lindex $paths 0]
}
proc record {label_from label_to from to {optional 0}} {
    foreach scene {func_SS func_FF} side {max min} {
        set path [worst $from $to $scene $side]
        if {$path eq "" && $optional} {
            puts $::output "$label_from\t$label_to\t$scene\t[dict get {max setup min hold} $side]\t-\t-\t-"
            puts [format "counter_timing: %-16s to %-13s %-7s %-5s    none" $label_from $label_to $scene [dict get {max setup min hold} $side]]
            continue
        }
        if {$path eq ""} { error "counter_timing: no $side path from $label_from to $label_to at $scene" }
        set slack [format %.1f [expr {1e12 * [$path slack]}]]
        set start [get_full_name [[$path startpoint] pin]]
        set end [get_full_name [[$path endpoint] pin]]
        puts $::output "$label_from\t$label_to\t$scene\t[dict get {max setup min hold} $side]\t$slack\t$start\t$end"
        puts [format "counter_timing: %-16s to %-13s %-7s %-5s %7s ps" $label_from $label_to $scene [dict get {max setup min hold} $side] $slack]
    }
}

# The counter's own paths: from each accepted flag and each count bit
set count_flops [flop clip_bins*]
if {[llength $count_flops] != 16} { error "counter_timing: [llength $count_flops] count registers, expected 16" }
foreach bit {0 1} {
    record accepted_clip\[$bit\] clip_bins [flop accepted_clip\\\[$bit\\\]] $count_flops
}
for {set bit 0} {$bit < 16} {incr bit} {
    record clip_bins\[$bit\] clip_bins [flop clip_bins\\\[$bit\\\]] $count_flops
}

# ul_tready into the accepted flags, and the port's flags into them
set accepted [flop accepted_clip*]
record ul_tready accepted_clip [get_ports ul_tready] $accepted
foreach bit {0 1} {
    record port_clip\[$bit\] accepted_clip [flop port_clip\\\[$bit\\\]] $accepted
}
record ul_tready all [get_ports ul_tready] [all_registers -data_pins]

# The count into the accepted flags, which only a trim of the flags makes
for {set bit 0} {$bit < 16} {incr bit} {
    record clip_bins\[$bit\] accepted_clip [flop clip_bins\\\[$bit\\\]] $accepted 1
}

# Paths through the nets that a metal-only stage laid again (TIMING_NETS:
# kind and name a line), by each net's driver
if {[info exists ::env(TIMING_NETS)] && $::env(TIMING_NETS) ne ""} {
    set block [ord::get_db_block]
    set handle [open $::env(TIMING_NETS)]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] kind name
        set net [$block findNet $name]
        # a new net of the fix is absent from the release before it
        if {$net eq "NULL"} {
            puts $output "$kind $name\tabsent\t-\t-\t-\t-\t-"
            continue
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [[$term getInst] getName]/[[$term getMTerm] getName] }
        }
        if {$driver eq ""} continue
        set pin [get_pins -quiet $driver]
        if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]] }
        foreach scene {func_SS func_FF} side {max min} {
            set paths [find_timing_paths -through $pin -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            set slack [expr {[llength $paths] ? [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]] : "-"}]
            puts $output "$kind $name\t$driver\t$scene\t[dict get {max setup min hold} $side]\t$slack\t-\t-"
        }
    }
    close $handle
}
close $output
