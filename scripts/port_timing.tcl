# Port timing of the routed block by interface, at SS and FF

source flow/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set ::clock_tree_built 1
set timing_modes [list func $sdc_func]
set timing_corners {SS SS FF FF}
load_scenes final
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# Worst path of one side through a set of ports, in ps: its slack, the
# port's external delay and the register at the block's end. The report
# holds one path for each clock of the ports.
proc worst_port_path {direction ports side scene} {
    set options [list -scenes $scene -path_delay $side -group_path_count 1 -digits 2]
    lappend options [dict get {input -from output -to} $direction] $ports
    with_output_to_variable text { report_checks {*}$options }
    set pattern [dict get {input {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay}
                           output {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay}} $direction]
    set worst ""
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
            error "port_timing: no slack in a $side path of $direction ports at $scene"
        }
        # Reset pins and crossings are bounded by set_max_delay and carry no port delay
        set external 0.0
        regexp $pattern $block -> external
        regexp {^\s*(\S+)} $block -> start
        regexp {Endpoint: (\S+)} $block -> end
        set register [expr {$direction eq "input" ? $end : $start}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {abs($external)}] $register]
        }
    }
    return $worst
}

set report_file $build_dir/reports/port_timing.tsv
set output [open $report_file w]
puts $output [join {interface edge direction ports side scene external_delay_ps slack_ps register} \t]

# Interfaces as the pin plan groups them; clock pins have no port budget
foreach {group edge anchor span patterns} $pin_groups {
    foreach direction {input output} {
        set ports {}
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                if {[get_property $port direction] ne $direction} continue
                if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
                lappend ports $port
            }
        }
        if {![llength $ports]} continue

        foreach scene {func_SS func_FF} {
            foreach side {max min} {
                set found [worst_port_path $direction $ports $side $scene]
                if {$found eq ""} {
                    puts [format "port_timing: %-13s %-6s %s %s no timed path" $group $direction $side $scene]
                    continue
                }
                lassign $found slack external register
                puts $output [join [list $group $edge $direction [llength $ports] \
                    [dict get {max setup min hold} $side] $scene [format %.1f $external] [format %.1f $slack] $register] \t]
                puts [format "port_timing: %-13s %-6s %-5s %s external %7.1f ps, slack %7.1f ps" \
                    $group $direction [dict get {max setup min hold} $side] $scene $external $slack]
            }
        }
    }
}
close $output
puts "port_timing: wrote $report_file"
