# Ring read reach, as placed (make dense-ring-reach): each ring bank's
# read-data pins against the window register, held to the bound as the
# distance to the register's placed extent (ring_read_reach of the plan),
# with the wire to the bit that each pin loads given beside it.
# RING_REACH_DEF names the layout.

source flow/settings.tcl

set def_file $::env(RING_REACH_DEF)
set limit $ring_read_reach
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Window register bits by index
set window {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ring\.lkg_word\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        dict set window $bit $inst
    }
}
if {[dict size $window] != 256} { error "ring_reach: [dict size $window] window register bits found, not 256" }
set extent {}
dict for {bit inst} $window {
    set box [$inst getBBox]
    if {![llength $extent]} { set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $extent x1 y1 x2 y2
    set extent [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $extent extent_x1 extent_y1 extent_x2 extent_y2
puts [format "ring_reach: window register placed within %.1f %.1f %.1f %.1f um" [um $extent_x1] [um $extent_y1] [um $extent_x2] [um $extent_y2]]
proc gap {value low high} { expr {$value < $low ? $low - $value : ($value > $high ? $value - $high : 0)} }

set failures 0
foreach bank {u_ring.u_ring_bank0.u_macro u_ring.u_ring_bank1.u_macro u_ring.u_ring_bank2.u_macro} {
    set macro [$block findInst $bank]
    if {$macro eq "NULL"} { error "ring_reach: no macro $bank" }
    set distances {}
    set worst_bit ""
    set worst 0.0
    set reaches {}
    for {set bit 0} {$bit < 256} {incr bit} {
        set term [$macro findITerm "rd_out\[$bit\]"]
        if {$term eq "NULL"} { error "ring_reach: $bank has no rd_out\[$bit\]" }
        lassign [$term getAvgXY] found pin_x pin_y
        if {!$found} { error "ring_reach: no shape for $bank/rd_out\[$bit\]" }
        lappend reaches [um [expr {[gap $pin_x $extent_x1 $extent_x2] + [gap $pin_y $extent_y1 $extent_y2]}]]
        set flop [[dict get $window $bit] getBBox]
        set distance [um [expr {abs($pin_x - [$flop xCenter]) + abs($pin_y - [$flop yCenter])}]]
        lappend distances $distance
        if {$distance > $worst} {
            set worst $distance
            set worst_bit $bit
        }
    }
    set over [llength [lmap reach $reaches { expr {$reach > $limit ? $reach : [continue]} }]]
    set farthest [tcl::mathfunc::max {*}$reaches]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$distances]] / [llength $distances]}]
    set status [expr {$over ? "FAIL" : "PASS"}]
    if {$over} { incr failures }
    puts [format "%s ring_reach %s: read data to the window register at most %.1f um, %d of 256 beyond %.0f um; to its own bit mean %.1f um, worst %.1f um (bit %s)" \
        $status [string map {. /} $bank] $farthest $over $limit $mean $worst $worst_bit]
}
puts "ring_reach: $def_file, $failures banks failed"
if {$failures} { exit 1 }
