# Release 1.1 ECO, second stage: setup and hold repair on extracted wires, in
# every mode at the slow and the fast corner, with the touched nets routed
# again. Rounds that lose are taken back, as in release 1.0's last stage.

source flow/corners.tcl
source flow/settings/eco_clip.tcl
source $::env(LAYOUT_ECO_HOOKS)
set ::clock_tree_built 1
set ::build_dir $::env(ECO_BUILD)
load_scenes eco_apply
set_extraction_rules_file $platform_dir/rcx_patterns.rules

extract_parasitics -for_timing
report_stage_timing eco_repair_start

# Only the ECO's own cells may change: every released cell keeps its size and Vt
set new_names {}
set handle [open $build_dir/new_cells.txt]
while {[gets $handle line] >= 0} { dict set new_names [lindex [split $line \t] 0] 1 }
close $handle
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
set locked {}
foreach inst $held {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco_repair: [llength $held] released cells held as they are, where they are"

eco_routed_repair $eco_clip_rounds $eco_clip_setup_margin $eco_clip_hold_margin \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]

foreach inst $held { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }

extract_parasitics -for_timing
report_design_area
report_stage_timing eco_repair
puts "eco_repair: [wiring_faults] wiring faults"

save_stage eco_repair
