# Move one macro of the placed DEF into the keep-out, in place
# (tclsh tests/faults/macro_in_keepout.tcl [DEF] [INSTANCE])

set def_file [expr {$argc > 0 ? [lindex $argv 0] : "build/flow/detail_place.def"}]
set macro [expr {$argc > 1 ? [lindex $argv 1] : "u_tap_mem.u_macro"}]

set input [open $def_file]
set text [read $input]
close $input

# Keep-out corner from the placement blockage
if {![regexp {\n\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \)} $text -> left bottom]} {
    error "macro_in_keepout: no placement blockage in $def_file"
}

# The macro's origin onto that corner
set pattern "(\n\\s*- [string map {. \\.} $macro] \\S+ \\+ (?:FIXED|PLACED) \\( )-?\\d+ -?\\d+( \\))"
set moved [regsub $pattern $text "\\1$left $bottom\\2" text]
if {$moved != 1} {
    error "macro_in_keepout: $macro is not placed in $def_file"
}

set output [open $def_file.new w]
puts -nonewline $output $text
close $output
file rename -force $def_file.new $def_file
puts "macro_in_keepout: $macro moved to ($left $bottom) in $def_file"
