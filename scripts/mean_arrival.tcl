# Mean register clock arrival of each functional clock against release 1.1's
# Run with tclsh: scripts/mean_arrival.tcl RELEASED_CLOCK_DIR GRADE_CLOCK_DIR
# Each folder holds the clock report's sessions of one routed database.

lassign $argv released_dir grade_dir
set tolerance 10.0
set faults 0

proc session_means {dir corner} {
    set path $dir/final_$corner.tsv
    if {![file exists $path]} { error "mean_arrival: $path is missing" }
    set file [open $path]
    set means {}
    foreach line [split [read -nonewline $file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "mean"} { dict set means [lindex $fields 1] [lindex $fields 2] }
    }
    close $file
    return $means
}

foreach corner {SS FF} {
    set released [session_means $released_dir $corner]
    set grade [session_means $grade_dir $corner]
    foreach clock {clk_core clk_fe clk_apb} {
        if {![dict exists $released $clock] || ![dict exists $grade $clock]} {
            puts "FAIL mean $clock $corner: no mean arrival in both reports"
            incr faults
            continue
        }
        set gap [expr {[dict get $grade $clock] - [dict get $released $clock]}]
        set verdict [expr {abs($gap) <= $tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr faults }
        puts [format "%s mean %s %s: %.1f ps against release 1.1's %.1f ps, %+.1f ps, limit %.0f" \
            $verdict $clock $corner [dict get $grade $clock] [dict get $released $clock] $gap $tolerance]
    }
}

puts "mean_arrival: $faults faults"
exit [expr {$faults > 0}]
