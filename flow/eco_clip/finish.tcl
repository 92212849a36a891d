# Release 1.1 ECO, last stage: antennas, fill where cells left gaps, the
# supply connections, and the database that sign-off reads

source flow/corners.tcl
source flow/settings/eco_clip.tcl
set ::clock_tree_built 1
set ::build_dir $::env(ECO_BUILD)
load_scenes eco_repair
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# The kit's technology LEF holds no antenna rules, so this finds nothing to
# cure unless the rules change; it is run so that a change would show
file mkdir $build_dir/reports
set antenna_faults [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "eco_finish: $antenna_faults antenna violations"
if {$antenna_faults} {
    repair_antennas $antenna_diode
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
    set antenna_faults [check_antennas]
    puts "eco_finish: $antenna_faults antenna violations after repair"
}

# Release 1.0's fill comes back, each filler with its name and place, where
# no cell of the ECO now stands; new fill goes only into the gaps left
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
set tall {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { error "eco_finish: [$inst getName] is fill before the fill is laid" }
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > $row_height} {
        lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set starts {}
dict for {row boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    dict set rows $row $boxes
    dict set starts $row [lmap box $boxes { lindex $box 0 }]
}
proc overlaps {x1 y1 x2 y2} {
    foreach box $::tall {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} { return 1 }
    }
    if {![dict exists $::rows $y1]} { return 0 }
    set boxes [dict get $::rows $y1]
    set at [lsearch -bisect -integer [dict get $::starts $y1] $x1]
    foreach index [list $at [expr {$at + 1}]] {
        if {$index < 0 || $index >= [llength $boxes]} continue
        lassign [lindex $boxes $index] bx1 bx2
        if {$bx1 < $x2 && $bx2 > $x1} { return 1 }
    }
    return 0
}
set restored 0
set dropped {}
set handle [open $build_dir/released_fill.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master x y orient
    set master_handle [[ord::get_db] findMaster $master]
    if {[overlaps $x $y [expr {$x + [$master_handle getWidth]}] [expr {$y + [$master_handle getHeight]}]]} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master_handle $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $handle
set file [open $build_dir/removed_fill.txt w]
puts $file [join $dropped \n]
close $file
puts "eco_finish: $restored fill cells of release 1.0 put back, [llength $dropped] taken out for the ECO's cells"
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $filler_cells
puts "eco_finish: [expr {[llength [$block getInsts]] - $before}] fill cells added in the gaps"
global_connect
check_placement
check_supplies

puts "eco_finish: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

save_stage final
write_verilog $build_dir/final.v
# the same without fill, for the scan shift simulation
write_verilog -remove_cells $filler_cells $build_dir/final_cells.v

extract_parasitics -for_timing
report_design_area
report_stage_timing final
