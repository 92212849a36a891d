# Turn one scan enable buffer of a routed DEF into an inverter of the same
# drive, in place (tclsh tests/faults/invert_scan_enable.tcl [DEF] [INSTANCE])

set def_file [expr {$argc > 0 ? [lindex $argv 0] : "build/grade_1200/final.def"}]
set buffer [expr {$argc > 1 ? [lindex $argv 1] : "scan_enable_buffer_0_0"}]

set input [open $def_file]
set text [read $input]
close $input

set pattern "(\n\\s*- $buffer )BUFx(\\d+)f?(_ASAP7_75t_\[A-Z\]+ )"
if {![regexp $pattern $text -> head drive tail]} {
    error "invert_scan_enable: $buffer is no BUFx cell in $def_file"
}
regsub $pattern $text "\\1INVx\\2\\3" text

set output [open $def_file.new w]
puts -nonewline $output $text
close $output
file rename -force $def_file.new $def_file
puts "invert_scan_enable: $buffer is INVx$drive[string trimright $tail] in $def_file"
