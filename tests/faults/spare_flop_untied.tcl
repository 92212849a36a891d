# Take one spare flop's scan enable off its group's tie net and onto the scan
# enable port's net, in the routed DEF, in place
# (tclsh tests/faults/spare_flop_untied.tcl [DEF] [INSTANCE])

set def_file [expr {$argc > 0 ? [lindex $argv 0] : "build/spare/final.def"}]
set flop [expr {$argc > 1 ? [lindex $argv 1] : "spare_cell_g07_flop0"}]

set input [open $def_file]
set text [read $input]
close $input

set pin "( $flop SE )"
set group [string range $flop 0 [string last _ $flop]]
set tie_start [string first "\n    - ${group}tie " $text]
if {$tie_start < 0} { error "spare_flop_untied: no tie net ${group}tie in $def_file" }
set at [string first $pin $text $tie_start]
set tie_end [string first " ;" $text $tie_start]
if {$at < 0 || $at > $tie_end} { error "spare_flop_untied: $pin is not on ${group}tie in $def_file" }
set text [string replace $text $at [expr {$at + [string length $pin]}] ""]

set enable "( PIN scan_en )"
set at [string first $enable $text]
if {$at < 0} { error "spare_flop_untied: no net on the scan_en port in $def_file" }
set at [expr {$at + [string length $enable]}]
set text [string replace $text $at [expr {$at - 1}] " $pin"]

set output [open $def_file.new w]
puts -nonewline $output $text
close $output
file rename -force $def_file.new $def_file
puts "spare_flop_untied: $flop SE moved from ${group}tie to the scan_en net in $def_file"
