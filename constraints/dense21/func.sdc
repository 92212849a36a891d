# sic_top, functional mode, release 2.1

set here [file dirname [info script]]

source [file join $here clk_core.sdc]
source [file join $here clk_fe.sdc]
source [file join $here clk_apb.sdc]

# Scan off: each root mux passes its functional clock and every scan flop loads D
set_case_analysis 0 [get_ports scan_mode]
# Scan off: clock gates follow their enables and scan flops load D
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside scan, and the root muxes ignore it
set_case_analysis 0 [get_ports scan_clk]

source [file join $here boundary.sdc]

source /opt/signoff/sdc.tcl
source [file join $here transmit_dfe.sdc]
source [file join $here uplink.sdc]
source [file join $here fe_streams.sdc]
source [file join $here apb.sdc]
source [file join $here test_func.sdc]
source [file join $here crossings.sdc]
source [file join $here resets.sdc]
source [file join $here derates.sdc]
