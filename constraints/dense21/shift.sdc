# sic_top, scan shift

set here [file dirname [info script]]

source [file join $here scan_clk.sdc]

# Shift: each root mux passes scan_clk and every reset synchronizer is bypassed
set_case_analysis 1 [get_ports scan_mode]
# Shift: scan flops load SI and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

source [file join $here boundary.sdc]

source /opt/signoff/sdc.tcl
source [file join $here test_shift.sdc]
source [file join $here derates.sdc]
