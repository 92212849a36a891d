# Loading a stage in every mode at the slow and the fast corner

source flow/stage.tcl
source $::env(LAYOUT_ROUTE_HOOKS)
source flow/settings/cts.tcl
source flow/settings/route.tcl
file mkdir $build_dir/reports

# Kit cells at one corner (SS, TT or FF) in every Vt flavour, then the macros,
# whose single typical view serves every corner
proc corner_libraries {corner} {
    set files {}
    foreach vt $::vt_flavours {
        set flavour [dict get {R RVT L LVT SL SLVT} $vt]
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    foreach macro $::macro_masters {
        lappend files $::platform_dir/lib/NLDM/$macro.lib
    }
    return $files
}

# Every mode at every corner, as sign-off times them: a scene for each pair,
# named MODE_CORNER (func_slow, shift_fast)
proc load_scenes {stage} {
    set libraries {}
    dict for {name corner} $::timing_corners {
        dict set libraries $name [corner_libraries $corner]
    }
    foreach lib [lsort -unique [concat {*}[dict values $libraries]]] {
        read_liberty $lib
    }
    set_dont_use $::dont_use_cells
    read_db $::build_dir/$stage.odb
    foreach {mode sdc} $::timing_modes {
        set_mode $mode
        read_constraints $sdc
    }
    foreach {mode sdc} $::timing_modes {
        dict for {name files} $libraries {
            define_scene ${mode}_$name -mode $mode -liberty $files
        }
    }
    set_mode [lindex $::timing_modes 0]
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_tree_layers
}

# Clock arrival at a pin in ps, midway between early and late as the port
# budgets count it, or "" where the clock's rising edge does not reach it
proc clock_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Nets of a clock's tree ahead of its clock gates, from the output of its
# root mux through the tree's buffers
proc clock_trunk_nets {clock} {
    set block [ord::get_db_block]
    set mux [dict get $::clock_root_muxes $clock]
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match $mux.* [$inst getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
            }
        }
    }
    if {![llength $pending]} { error "no root mux $mux for $clock" }
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend found $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Worst and total negative slack in ps of a clock's paths (or all paths) in one scene
proc slack_figures {scene side {clock ""}} {
    set options [list -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    if {$clock ne ""} { lappend options -path_group $clock }
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
    set total 0.0
    set count 0
    foreach path [find_timing_paths {*}$options] {
        set total [expr {$total + 1e12 * [$path slack]}]
        incr count
    }
    if {$clock ne ""} {
        set paths [find_timing_paths -scenes $scene -path_delay $side -path_group $clock -group_path_count 1 -endpoint_path_count 1]
        set worst [expr {[llength $paths] ? 1e12 * [[lindex $paths 0] slack] : "nan"}]
    }
    list $worst $total $count
}

# Setup at the slow corner by clock, and setup and hold in every scene
proc report_stage_timing {stage} {
    foreach clock {clk_core clk_fe clk_apb} {
        lassign [slack_figures func_slow max $clock] worst total count
        puts [format "%s: setup %-8s func_slow WNS %8.1f ps TNS %10.1f ps, %d ends failing" $stage $clock $worst $total $count]
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach side {max min} {
            lassign [slack_figures $scene $side] worst total count
            puts [format "%s: %-5s %-10s WNS %8.1f ps TNS %10.1f ps, %d ends failing" $stage \
                [dict get {max setup min hold} $side] $scene $worst $total $count]
        }
    }
}
