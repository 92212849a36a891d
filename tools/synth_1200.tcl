# Synthesis of sic_top with gatesyn for the 1.2 GHz grade, at the slow corner
# Run from the grade's work folder: gatesyn tools/synth.tcl (linked to this file)
# Environment: SYNTH_OUT (folder), SYNTH_LANES, SYNTH_RTL (files), SYNTH_SDC, SYNTH_THREADS

set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Cells at SS, every Vt; the first library sets ps and fF
foreach vt {R L SL} {
    set flavour [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $nldm/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, and scan flops and latches come only from the scan step
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *DLLx* *DHLx* *x1p*_ASAP7* *xp*_ASAP7*}

read_rtl -top sic_top -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_RTL)

# The reset synchronizers keep their bypass mux to themselves: merged into the
# logic behind it, the raw reset pin reached every functional register
# through gates that scan_mode = 0 no longer blocks
set_keep_hierarchy -in_place reset_sync

# Registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The CLIP_BINS counter is built with 500 ps less than the period. With the
# period alone it came out as a ripple of up to 17 levels, which the
# release's ECO could only repair to +16.5 ps at 888.9 ps; this margin gives
# a carry network of at most 7.
set_path_margin 500 -to [get_cells u_out.clip_bins*]

# High effort: 2% fewer cells than the default at the same estimated slack
synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/sic_top.v
write_register_record $out/registers.tsv
