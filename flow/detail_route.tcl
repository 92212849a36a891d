# Detailed routing, and repair on extracted wires

source flow/corners.tcl
set ::clock_tree_built 1
load_scenes global_route
read_guides $build_dir/global_route.guide
set_extraction_rules_file $platform_dir/rcx_patterns.rules

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit -output_drc $build_dir/reports/detail_route_drc.rpt -verbose 1

extract_parasitics -for_timing
report_stage_timing detail_route_first

routed_timing_repair $route_setup_margin $route_hold_margin \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]

extract_parasitics -for_timing
report_design_area
report_stage_timing detail_route
puts "detail_route: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $build_dir/reports/detail_route_check.rpt

save_stage detail_route
