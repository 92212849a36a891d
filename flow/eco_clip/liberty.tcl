# Prints the slow corner's Liberty files, as the placement stages read them,
# or with the word "changed" the released registers that the ECO may change
source flow/settings/common.tcl
source flow/settings/eco_clip.tcl
if {[lindex $argv 0] eq "changed"} {
    puts [join [lmap pattern $eco_changed_registers { format '%s' $pattern }] " "]
} else {
    puts [join $lib_files " "]
}
