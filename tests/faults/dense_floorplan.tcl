# Damage a DEF of the dense derivative in place, one rule of its floorplan at a time
# (tclsh tests/faults/dense_floorplan.tcl MODE DEF)
#   keepout_shrunk   the keep-out cut to 6% of the die (55.0 x 36.7 um) from its lower-left corner
#   pins_swapped     the first two pins along the west edge change places
#   bank2_flipped    ring bank 2 mirrored top to bottom, its read data at the north end
#   window_far       every window register bit moved 60 um north

lassign $argv mode def_file
set input [open $def_file]
set text [read $input]
close $input

proc fault {message} {
    puts stderr "dense_floorplan: $message"
    exit 1
}

switch $mode {
    keepout_shrunk {
        if {![regexp {\n\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x1 y1 x2 y2]} {
            fault "no placement blockage in $def_file"
        }
        set box "( $x1 $y1 ) ( [expr {$x1 + 55000}] [expr {$y1 + 36700}] )"
        set count [regsub -all "\\( $x1 $y1 \\) \\( $x2 $y2 \\)" $text $box text]
        puts "dense_floorplan: $count keep-out rectangles cut to $box"
    }
    pins_swapped {
        set places {}
        foreach {entry name x y} [regexp -all -inline {\n\s*- (\S+) \+ NET [^;]*?\+ PLACED \( (-?\d+) (-?\d+) \) N} $text] {
            if {$x < 1000} { lappend places [list $y $name] }
        }
        if {[llength $places] < 2} { fault "fewer than two pins on the west edge of $def_file" }
        lassign [lsort -index 0 -integer $places] first second
        lassign $first y1 name1
        lassign $second y2 name2
        foreach {name from to} [list $name1 $y1 $y2 $name2 $y2 $y1] {
            set pattern "(\n\\s*- [string map {\[ \\\[ \] \\\]} $name] \\+ NET \[^;\]*?\\+ PLACED \\( -?\\d+ )${from}( \\) N)"
            if {[regsub $pattern $text "\\1$to\\2" text] != 1} { fault "pin $name not found" }
        }
        puts "dense_floorplan: pins $name1 and $name2 swapped"
    }
    bank2_flipped {
        set pattern {(\n\s*- u_ring\.u_ring_bank2\.u_macro \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N( )}
        if {[regsub $pattern $text {\1FS\2} text] != 1} { fault "ring bank 2 is not placed upright in $def_file" }
        puts "dense_floorplan: ring bank 2 mirrored top to bottom"
    }
    window_far {
        set moved 0
        set result ""
        set start 0
        foreach {span x y} [regexp -all -inline -indices {\n\s*- u_ring\.lkg_word\\\[\d+\\\]\S* \S+ \+ PLACED \( (-?\d+) (-?\d+) \)} $text] {
            set value [string range $text {*}$y]
            append result [string range $text $start [expr {[lindex $y 0] - 1}]] [expr {$value + 60000}]
            set start [expr {[lindex $y 1] + 1}]
            incr moved
        }
        append result [string range $text $start end]
        set text $result
        if {$moved != 256} { fault "$moved window register bits found in $def_file, not 256" }
        puts "dense_floorplan: $moved window register bits moved 60 um north"
    }
    default {
        fault "unknown mode $mode"
    }
}

set output [open $def_file.new w]
puts -nonewline $output $text
close $output
file rename -force $def_file.new $def_file
