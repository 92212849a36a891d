# Pins of release 1.1, each on its layer, place and size

source flow/stage.tcl
load_stage macros

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# PINS section of release 1.1's final DEF, so that the grade drops into the
# SoC's layout in its place
set pin_source_def build/eco/final.def
set source [open $pin_source_def]
set text [read $source]
close $source
set begin [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$begin < 0 || $end < 0} { error "pins: no PINS section in $pin_source_def" }
set section [string range $text [string first ";" $text $begin]+1 $end]

set copied 0
foreach entry [lrange [split $section ";"] 0 end-1] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
        error "pins: unread entry in $pin_source_def: [string trim $entry]"
    }
    # Supply pins come with the grid
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {[regexp -all {\+ LAYER } $entry] != 1 || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orientation]} {
        error "pins: $name has no single placed shape in $pin_source_def"
    }
    if {$orientation ne "N" || $x1 != -$x2 || $y1 != -$y2} {
        error "pins: $name is not an upright shape centred on its place"
    }
    set name [string map {\\ {}} $name]
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $pin_source_def is no port of the design" }

    place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -pin_size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    incr copied
}

# A port without a pin in the source would be left for the placer to put anywhere
set ports [llength [$block getBTerms]]
if {$copied != $ports} { error "pins: $copied pins copied for $ports ports" }
puts "pins: $copied pins copied from $pin_source_def"

save_stage pins
