# Liberty model of one corner against the routed block's own port timing

source flow/corners.tcl
set_thread_count 4
set corner $::env(ABSTRACT_CORNER)
set side $::env(ABSTRACT_SIDE)
set views_dir $::env(VIEWS_DIR)
set block_file $views_dir/check/block_$corner.tsv

# The model and the block must agree to this, in ps. Both are timed by the
# same timer from the same parasitics, so only table interpolation and
# rounding to 0.01 ps part them; a driver left in or a placed database
# moves the figures by tens of ps. 2 ps is also well inside the 8 ps hold
# uncertainty that the top adds to every check.
set tolerance 2.0

# Interfaces as the constraints group them: name, clock, ports
set interfaces {
    transmit_dfe clk_core {tx_ref_tvalid tx_ref_tdata[*] tx_ref_tlast tx_ref_tuser[*] tx_ref_tready
                           tx_lkg_tvalid tx_lkg_tdata[*] tx_lkg_tlast tx_lkg_tuser[*] tx_lkg_tready}
    uplink       clk_core {ul_tready ul_tvalid ul_tdata[*] ul_tlast ul_tuser[*]}
    fe_streams   clk_fe   {rx_tvalid rx_tdata[*] rx_tlast rx_tuser[*] rx_tready
                           obs_tvalid obs_tdata[*] obs_tlast obs_tuser[*] obs_tready}
    apb          clk_apb  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr irq}
    scan_core    clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_out[*]}
    scan_fe      clk_fe   {scan_in[6]}
    scan_apb     clk_apb  {scan_in[7]}
}

# Every port against its clock's edge at the clock port: inputs and outputs
# at zero delay, no uncertainty, no driver, the boundary's load
proc port_timing {} {
    set figures {}
    foreach {interface clock patterns} $::interfaces {
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            if {$direction eq "input"} {
                if {$::side eq "block"} { unset_input_delay -clock $clock $port }
                set_input_delay 0 -clock $clock $port
            } else {
                if {$::side eq "block"} { unset_output_delay -clock $clock $port }
                set_output_delay 0 -clock $clock $port
            }
            lappend figures [list $interface $clock $period $name $direction]
        }
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty 0 $clock
    }
    set_propagated_clock [all_clocks]

    set rows {}
    foreach entry $figures {
        lassign $entry interface clock period name direction
        set values {}
        foreach side {max min} {
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            set paths [find_timing_paths $option [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                lappend values {}
                continue
            }
            set slack [expr {1e12 * [[lindex $paths 0] slack]}]
            # Inputs: setup and hold that the port asks for; outputs: the
            # latest and earliest clock-to-output
            if {$side eq "max"} {
                lappend values [format %.2f [expr {$period - $slack}]]
            } else {
                lappend values [format %.2f [expr {$direction eq "input" ? -$slack : $slack}]]
            }
        }
        lappend rows [join [list $interface $clock $name $direction {*}$values] \t]
    }
    return $rows
}

# The routed block on extracted parasitics, as flow/views.tcl writes its model
if {$side eq "block"} {
    set ::clock_tree_built 1
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    set_dont_use $dont_use_cells
    read_db $build_dir/final.odb
    rename set_driving_cell driving_cell_in_constraints
    proc set_driving_cell {args} {}
    read_constraints $sdc_func
    source $platform_dir/setRC.tcl
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing

    set rows [port_timing]
    file mkdir [file dirname $block_file]
    set file [open $block_file.new w]
    puts $file [join $rows \n]
    close $file
    file rename -force $block_file.new $block_file
    puts "check_abstract: [llength $rows] ports of the routed block at $corner"
    exit
}

# The model, instantiated alone in a top of its own, as the SoC links it:
# the abstract LEF and the Liberty cell
set model_file [expr {[info exists ::env(ABSTRACT_MODEL)] ? $::env(ABSTRACT_MODEL) : "$views_dir/sic_top_$corner.lib"}]
read_liberty $model_file
set text [read [set file [open $model_file]]]
close $file
set ports {}
foreach {-> name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    set base $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set top [expr {[dict exists $ports $base] ? max([lindex [dict get $ports $base] 1], $bit) : $bit}]
    dict set ports $base [list $direction $top]
}
set top_file $views_dir/check/top_$corner.v
set file [open $top_file w]
puts $file "module abstract_top ([join [dict keys $ports] {, }]);"
dict for {name entry} $ports {
    lassign $entry direction top
    puts $file "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
}
puts $file "  sic_top u_block ([join [lmap name [dict keys $ports] { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
foreach lef $lef_files {
    read_lef $lef
}
read_lef $views_dir/sic_top.lef
read_verilog $top_file
link_design abstract_top

foreach clock {clk_core clk_fe clk_apb} {
    source constraints/$clock.sdc
}
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]
set_load 5 [all_outputs]
# The model's setup and hold hold the block's 5% derates already, but its
# clock-to-output does not: the SoC's derate of the cell stands for them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set model_rows [port_timing]

# Comparison, worst of each interface and the largest gap at any one port
set block {}
set file [open $block_file]
foreach line [split [read -nonewline $file] \n] {
    lassign [split $line \t] interface clock name direction late early
    dict set block $name [list $late $early]
}
close $file

set faults 0
set summary {}
foreach line $model_rows {
    lassign [split $line \t] interface clock name direction late early
    set kinds [expr {$direction eq "input" ? {setup hold} : {clock_to_output_late clock_to_output_early}}]
    if {![dict exists $block $name]} {
        puts "FAIL abstract $corner $name: not among the block's ports"
        incr faults
        continue
    }
    foreach kind $kinds model [list $late $early] routed [dict get $block $name] {
        if {$model eq "" && $routed eq ""} continue
        if {$model eq "" || $routed eq ""} {
            puts "FAIL abstract $corner $name $kind: model '$model', block '$routed'"
            incr faults
            continue
        }
        set gap [expr {abs($model - $routed)}]
        set port $name
        set key [list $interface $kind]
        if {[dict exists $summary $key]} {
            lassign [dict get $summary $key] model_worst routed_worst gap_worst port_worst
            # The earliest clock-to-output binds hold at the top, every other figure its largest
            set pick [expr {$kind eq "clock_to_output_early" ? "min" : "max"}]
            set model [tcl::mathfunc::$pick $model_worst $model]
            set routed [tcl::mathfunc::$pick $routed_worst $routed]
            if {$gap_worst >= $gap} { lassign [list $gap_worst $port_worst] gap port }
        }
        dict set summary $key [list $model $routed $gap $port]
    }
}
foreach name [dict keys $block] {
    if {[lsearch -exact -index 2 [lmap line $model_rows { split $line \t }] $name] < 0} {
        puts "FAIL abstract $corner $name: missing from the model"
        incr faults
    }
}

puts [format "check_abstract: %s %-12s %-22s %9s %9s %7s  %s" $corner interface figure model block gap "largest gap at"]
dict for {key entry} $summary {
    lassign $key interface kind
    lassign $entry model routed gap port
    puts [format "check_abstract: %s %-12s %-22s %9.2f %9.2f %7.2f  %s" $corner $interface $kind $model $routed $gap $port]
    set pass [expr {$gap <= $tolerance}]
    puts [format "%s abstract %s %s %s: %.2f ps apart at %s, tolerance %.1f" [expr {$pass ? "PASS" : "FAIL"}] $corner $interface $kind $gap $port $tolerance]
    if {!$pass} { incr faults }
}
# The resets are bounded by set_max_delay alone, which the model turns
# into checks against each clock, so they have no figure to compare
puts "check_abstract: $corner, rst_core_n, rst_fe_n and rst_apb_n not compared"
puts "check_abstract: $corner, $faults faults"
if {$faults} { exit 1 }
