# Antennas, fill and the final database

source flow/corners.tcl
set ::clock_tree_built 1
load_scenes eco
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# The kit's technology LEF holds no antenna rules, so this finds nothing to
# cure unless the rules change; it is run so that a change would show
set antenna_faults [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "finish: $antenna_faults antenna violations"
if {$antenna_faults} {
    repair_antennas $antenna_diode
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
    set antenna_faults [check_antennas]
    puts "finish: $antenna_faults antenna violations after repair"
}

# Every row filled, taps kept
filler_placement $filler_cells
global_connect
check_placement
check_supplies

puts "finish: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

save_stage final
write_verilog $build_dir/final.v

extract_parasitics -for_timing
report_design_area
report_stage_timing final
