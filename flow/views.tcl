# Hand-off views of the routed block: LEF, netlist, SPEF and the SDC of each
# mode, or with VIEWS_CORNER set, the Liberty timing model of that corner

source flow/corners.tcl
set ::clock_tree_built 1
set views_dir $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]

# The monitor under the keep-out is the SoC's, so the LEF leaves the box open
# on every layer below M5, where the block has no shape there. The abstract
# otherwise blocks each layer over the whole outline.
proc open_keepout {lef} {
    set block [ord::get_db_block]
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
    set keepout [lindex $boxes 0]
    if {[llength $keepout] != 4 || [llength [lsort -unique $boxes]] != 1} {
        error "views: expected one keep-out box on its blocked layers, found {$boxes}"
    }
    lassign $keepout kx1 ky1 kx2 ky2
    set open_layers {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4}

    set file [open $lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set result {}
    set in_obstructions 0
    set layer ""
    set opened 0
    foreach line $lines {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            OBS { set in_obstructions 1 }
            END { set in_obstructions 0 }
            LAYER { set layer [lindex $words 1] }
        }
        if {!$in_obstructions || [lindex $words 0] ne "RECT" || $layer ni $open_layers} {
            lappend result $line
            continue
        }
        lassign [lrange $words 1 4] x1 y1 x2 y2
        set cx1 [expr {max($x1, $kx1)}]
        set cy1 [expr {max($y1, $ky1)}]
        set cx2 [expr {min($x2, $kx2)}]
        set cy2 [expr {min($y2, $ky2)}]
        if {$cx1 >= $cx2 || $cy1 >= $cy2} {
            lappend result $line
            continue
        }
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        foreach piece [list [list $x1 $y1 $x2 $cy1] [list $x1 $cy2 $x2 $y2] [list $x1 $cy1 $cx1 $cy2] [list $cx2 $cy1 $x2 $cy2]] {
            lassign $piece px1 py1 px2 py2
            if {$px2 > $px1 && $py2 > $py1} {
                lappend result [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent {*}$piece]
            }
        }
        incr opened
    }
    if {$opened != [llength $open_layers]} {
        error "views: opened the keep-out on $opened layers, expected [llength $open_layers]"
    }
    set file [open $lef w]
    puts $file [join $result \n]
    close $file
    puts [format "views: keep-out %.3f %.3f %.3f %.3f um left open in the LEF on %s" $kx1 $ky1 $kx2 $ky2 [join $open_layers " "]]
}

if {$corner eq ""} {
    load_scenes final
    write_abstract_lef -bloat_occupied_layers $views_dir/sic_top.lef
    open_keepout $views_dir/sic_top.lef
    write_verilog $views_dir/sic_top.v
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics
    write_spef $views_dir/sic_top.spef
    foreach {mode sdc} $timing_modes {
        write_sdc -mode $mode -map_hpins $views_dir/sic_top_$mode.sdc
    }
    puts "views: LEF, netlist, SPEF and the SDC of [join [dict keys $timing_modes] { and }] in $views_dir"
    exit
}

# One corner alone: with several loaded, a model takes the slow corner's
# clock-to-output at the fast one too
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_db $build_dir/final.odb

# The SoC drives the ports with its own cells. A driver named here would be
# counted into every arc of the model, and again at the top.
rename set_driving_cell driving_cell_in_constraints
proc set_driving_cell {args} {}
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name sic_top_$corner -cell_name sic_top $views_dir/sic_top_$corner.lib
puts "views: Liberty of sic_top at $corner in $views_dir"
