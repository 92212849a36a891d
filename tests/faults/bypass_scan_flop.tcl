# Take the middle flop of scan chain 0 out of the stitched netlist's chain, in place:
# the next cell's SI is tied to the bypassed flop's own SI net
# (tclsh tests/faults/bypass_scan_flop.tcl [CHAINS] [NETLIST])

set chains_file [expr {$argc > 0 ? [lindex $argv 0] : "build/flow/scan_chains.tsv"}]
set netlist_file [expr {$argc > 1 ? [lindex $argv 1] : "build/flow/detail_place.v"}]

# Chain 0 in shift order, as netlist names
set input [open $chains_file]
gets $input
set chain {}
while {[gets $input line] >= 0} {
    lassign [split $line \t] index position clock instance
    if {$index == 0} { lappend chain [list $position [string map {/ . \\ {}} $instance]] }
}
close $input
set chain [lmap entry [lsort -integer -index 0 $chain] { lindex $entry 1 }]
if {[llength $chain] < 3} { error "bypass_scan_flop: chain 0 has [llength $chain] cells in $chains_file" }

set input [open $netlist_file]
set lines [split [read $input] \n]
close $input

# Cell, first line and SI line of every instance
set cells {}
set starts {}
set si_lines {}
set current ""
set number 0
foreach line $lines {
    if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\(} $line -> cell name] && $cell ni {module input output inout wire}} {
        set current $name
        dict set cells $name $cell
    }
    if {$current ne "" && [regexp {\.SI\(([^)]*)\)} $line -> net]} {
        dict set si_lines $current [list $number $net]
    }
    if {[string match {*);*} $line]} { set current "" }
    incr number
}

# The first scan flop from the middle on, and the chain cell after it
set position [expr {[llength $chain] / 2}]
while {$position < [llength $chain] - 1 &&
       !([dict exists $cells [lindex $chain $position]] && [string match SDF* [dict get $cells [lindex $chain $position]]])} {
    incr position
}
set flop [lindex $chain $position]
set next [lindex $chain [expr {$position + 1}]]
foreach name [list $flop $next] {
    if {![dict exists $si_lines $name]} { error "bypass_scan_flop: no SI pin of $name in $netlist_file" }
}
set source_net [lindex [dict get $si_lines $flop] 1]
lassign [dict get $si_lines $next] line_number old_net
lset lines $line_number [string map [list ".SI($old_net)" ".SI($source_net)"] [lindex $lines $line_number]]

set output [open $netlist_file.new w]
puts -nonewline $output [join $lines \n]
close $output
file rename -force $netlist_file.new $netlist_file
puts "bypass_scan_flop: chain 0 position $position ($flop) bypassed, $next now shifts from $source_net"
